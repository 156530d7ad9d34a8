# Final database, stream and timing

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

read_corners $design
set source eco
if {[info exists ::env(FINAL_FROM)]} {
  set source $::env(FINAL_FROM)
}
read_db $build_dir/$source.odb
puts "final: from $source.odb"
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Rename nets that carry a port's name without reaching the port, should a late
# repair have left one.
puts "final: [rename_stray_port_nets] nets renamed off port names"

# Write the database and the DEF first, because extraction drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: database written in [stage_time]"

# Extract with the kit's OpenRCX pattern rules, which sign-off reads too. The
# kit's magic-derived rule files gave about three times the capacitance on a
# routed lane.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_dir/IHP_rcx_patterns.rules
write_corner_spefs $build_dir/final
puts "final: extracted in [stage_time]"

# Read the constraints ahead of the parasitics, since a load set later is timed
# wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
check_constraints final
report_timing_summary final
utl::teeFileBegin $report_dir/final_skew.rpt
report_clock_skew
utl::teeFileEnd

# Count the logic without fill, over the rows it stands in.
set area 0.0
set count 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] in $fill_cells} {
    set fill_area [expr {$fill_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  incr count
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set report [open $report_dir/final.rpt w]
puts $report "from            $source.odb"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach check {setup hold} side {max min} {
    puts $report [format "%-5s %-5s wns ns  %7.3f" $corner $check [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
    puts $report [format "%-5s %-5s tns ns  %7.3f" $corner $check [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
}
puts $report [format "cells           %d" $count]
puts $report [format "cell area um2   %.0f" $area]
puts $report [format "of the rows     %.1f%%" [expr {100.0 * $area / $row_area}]]
puts $report [format "fill of rows    %.1f%%" [expr {100.0 * $fill_area / $row_area}]]
close $report
puts [exec cat $report_dir/final.rpt]

save_image -width 2000 $build_dir/final.png

# Stream the layout with KLayout, the kit's cells and SRAMs merged in, and at the
# top each partition's own stream. The LEF paths are given whole, because the
# kit's technology file would look for them beside the DEF.
set lefs [list $tech_lef $stdcell_lef]
set cell_stream $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_streams {}
set sram_names {}
set block_streams {}
foreach macro $level_macros($design) {
  if {$macro eq $partition} {
    lappend lefs [file normalize $::env(PARTITION_LEF)]
    lappend block_streams [file normalize [file join [file dirname [file dirname $::env(PARTITION_LEF)]] final.gds]]
  } else {
    lappend lefs $sram_lef($macro)
    lappend sram_streams $kit/sg13g2_sram/gds/$macro.gds
    lappend sram_names $macro
  }
}
foreach stream [concat [list $cell_stream] $sram_streams $block_streams] {
  if {![file exists $stream]} {
    stage_error "no stream $stream"
  }
}
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
set merge_script $build_dir/merge_gds.py
set file [open $merge_script w]
puts $file {import pya

tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# read the DEF with the cells as abstracts
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
blocks = blocks.split()
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        placed.add(cell.name)
        cell.clear()
        if cell.name in names.split():
            cell.name = cell.name + "_abstract"

# fill the standard cells from the kit's stream
layout.read(cell_stream)

# Copy each SRAM in from a layout of its own. The SRAM streams give their leaf cells
# the same names with different contents, which a plain read would merge into one
# cell for every SRAM. The DEF's placeholder would also take a block's copy of the
# SRAM on top of this one, unless it is marked as a real cell.
for stream, name in zip(sram_streams.split(), sram_names.split()):
    source = pya.Layout()
    source.read(stream)
    if layout.cell(name) is None or source.cell(name) is None:
        print("ERROR: no cell %s to copy from %s" % (name, stream))
        raise SystemExit(1)
    layout.cell(name).copy_tree(source.cell(name))
    layout.cell(name).ghost_cell = False

# Read each block's stream without its copies of the kit's cells, then point
# the instances at it.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for stream, name in zip(blocks, names.split()):
    layout.read(stream, block_options)
    abstract = layout.cell(name + "_abstract")
    real = layout.cell(name)
    instances = list(abstract.each_parent_inst())
    if not instances:
        print("ERROR: no instance of %s in the DEF" % name)
        raise SystemExit(1)
    for instance in instances:
        instance.child_inst().cell_index = real.cell_index()
    if len(list(real.each_parent_inst())) != len(instances):
        print("ERROR: %s lost instances in the merge" % name)
        raise SystemExit(1)
    layout.delete_cell(abstract.cell_index())

# write the top's tree alone
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
errors = 0
for cell in final.each_cell():
    if cell.name in placed and cell.is_empty():
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
final.write(out_file)
print("merge: %d cells, %d errors" % (final.cells(), errors))
if errors:
    raise SystemExit(1)
}
close $file
set block_names [lmap stream $block_streams {set partition}]
exec klayout -b -zz -r $merge_script -rd technology=$klayout_tech/sg13g2.lyt \
  -rd layer_map=$klayout_tech/sg13g2.map -rd lefs=[join $lefs] -rd def_file=$build_dir/final.def \
  -rd design=$design -rd cell_stream=$cell_stream -rd sram_streams=[join $sram_streams] \
  -rd sram_names=[join $sram_names] -rd blocks=[join $block_streams] \
  -rd names=[join $block_names] -rd out_file=$build_dir/final.gds >@ stdout 2>@ stderr
puts "final: stream written in [stage_time]"
puts "final: done in [stage_time]"
