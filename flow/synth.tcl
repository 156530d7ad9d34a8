# Synthesis

yosys -import
set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl
source $::env(TECH_DIR)/cells.tcl

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set threads $::env(THREADS)
file mkdir $out_dir

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# read kit cells and SRAMs as black boxes
read_liberty -lib $stdcell_lib(slow)
foreach macro $sram_macros {
  read_liberty -lib $sram_lib($macro,slow)
}

# read the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --threads $threads --top $design]
foreach module [split [string trim $::env(BLACKBOX_MODULES)]] {
  if {$module ne ""} { lappend slang_args --blackboxed-module $module }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep each lane whole so that equal registers are not merged across lanes, and
# flatten the rest before fine mapping.
synth -top $design -run :fine
if {$design eq $partition} {
  setattr -mod -set keep_hierarchy 1 mlsd_partition_lane*
}
synth -top $design -flatten -run coarse:fine

# Map adders as Han-Carlson trees, and leave all logic mapping to the one ABC run on the
# kit's cells below. The generic ABC run of synth recovers area up to its own critical
# path, which turned the prefix trees back into carry chains. Brent-Kung trees, the
# default, left the gain path 1.7 ns short after placement.
synth -top $design -run fine:check -noabc -extra-map +/choices/han-carlson.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# map flops and logic
dfflibmap -liberty $stdcell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# Map for the least delay on the kit's cells. The script sets no delay target, so ABC
# recovers area on every path up to its own critical path.
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6"
close $constraints
abc -script $flow_dir/abc.script -liberty $stdcell_lib(slow) {*}$dont_use_args \
  -constr $out_dir/abc.constr
splitnets
opt_clean -purge

# The netlist reader takes no parameters on instances, and the partitions use their defaults.
foreach module [split [string trim $::env(BLACKBOX_MODULES)]] {
  if {$module eq ""} continue
  set dump [tee -q -s result.string dump t:$module]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\w+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# tie constants and buffer feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_2 A X
check -assert -mapped

# report and write
set macro_liberty_args {}
foreach macro $sram_macros {
  lappend macro_liberty_args -liberty $sram_lib($macro,slow)
}
tee -o $out_dir/stat.txt stat -liberty $stdcell_lib(slow) {*}$macro_liberty_args
tee -q -o $out_dir/stat.json stat -json -liberty $stdcell_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

# Summarize the whole design, SRAMs and partitions left out of the cell count.
set stat_file [open $out_dir/stat.json]
set stat_text [read $stat_file]
close $stat_file
set design_text [string range $stat_text [string first "\"design\":" $stat_text] end]
regexp {"num_cells":\s*(\d+)} $design_text -> total_cells
regexp {"area":\s*([0-9.eE+-]+)} $design_text -> cell_area
regexp {"sequential_area":\s*([0-9.eE+-]+)} $design_text -> sequential_area
set macros 0
set buffers 0
set flops 0
set clock_gates 0
set type_text [string range $design_text [string first "num_cells_by_type" $design_text] end]
set type_text [string range $type_text 0 [string first "\}" $type_text]]
foreach {match type count} [regexp -all -inline {"([^"]+)":\s*(\d+)} $type_text] {
  if {[string match RM_IHPSG13_* $type] || $type in $level_macros($design)} {
    incr macros $count
  } elseif {[regexp {^sg13g2_buf_\d+$} $type]} {
    incr buffers $count
  } elseif {[regexp {^sg13g2_s?df} $type]} {
    incr flops $count
  } elseif {$type in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    incr clock_gates $count
  }
}
set cells [expr {$total_cells - $macros}]
set report [open $out_dir/synth_report.txt w]
puts $report "design          $design"
puts $report "cells           $cells"
puts $report "cell limit      $cell_limit($design)"
puts $report "buffers         $buffers"
puts $report "flops           $flops"
puts $report "clock gates     $clock_gates"
puts $report "macros          $macros"
puts $report [format "cell area um2   %.1f" $cell_area]
puts $report [format "flop area um2   %.1f" $sequential_area]
close $report
set area [open $out_dir/area.tcl w]
puts $area "set synth_cells($design) $cells"
puts $area "set synth_cell_area($design) $cell_area"
close $area
puts "synth: $design has $cells cells ($buffers buffers, $flops flops), limit $cell_limit($design)"
if {$cells > $cell_limit($design)} {
  puts "WARNING: $design has $cells cells, over the limit of $cell_limit($design)"
}
