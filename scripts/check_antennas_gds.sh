#!/usr/bin/env bash
# GDS antenna check
#
# The kit's antenna deck counts a diode for every metal of a net once any metal
# joins it, and reads no gate inside a hardened partition's abstract or an SRAM
# from the router's side. This check runs a copy of that deck, made here from the
# installed kit, in which a diode counts only from the metal step at which it joins
# the gate, against the deck's own limits. Any marker fails the check.
#
#   scripts/check_antennas_gds.sh GDS TOPCELL OUT_DIR [ODB]   one stream; ODB names the cells at the markers
#   scripts/check_antennas_gds.sh --cases OUT_DIR             the cases in tests/cases/antenna

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Make the stricter deck and check that each of its three edits took.
make_deck() {
  local deck=$1/strict_antenna.drc
  mkdir -p "$1"
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" || return 1
  grep -q "put('has_diode', 0)" "$deck" \
    && grep -q '{ "d" => diode, var => ' "$deck" \
    && grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' "$deck" \
    && grep -q "^script_dir = '$deck_dir'" "$deck" \
    || { echo "check_antennas_gds: ERROR the kit's antenna deck no longer takes the edits"; return 1; }
}

# Run the deck on one stream and list its markers. Returns 0 when clean, 1 on
# markers, 2 when the check could not run.
check_stream() {
  local gds topcell=$2 out odb=${4:-}

  # Give klayout whole paths, since it reads a relative report path from the deck's folder
  gds=$(realpath -m "$1")
  out=$(realpath -m "$3")
  [ -s "$gds" ] || { echo "check_antennas_gds: ERROR no stream at $gds"; return 2; }
  make_deck "$out" || return 2
  rm -f "$out/antenna.lyrdb"
  echo "check_antennas_gds: $topcell from $gds, $threads threads"
  local started=$SECONDS
  if ! klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$topcell" \
       -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1; then
    echo "check_antennas_gds: ERROR klayout failed, last lines of $out/klayout.log:"
    tail -n 5 "$out/klayout.log"
    return 2
  fi
  echo "check_antennas_gds: deck ran in $((SECONDS - started)) s"
  python3 scripts/antenna_markers.py "$out/antenna.lyrdb" "$out"
  local outcome=$?
  if [ $outcome -eq 1 ] && [ -n "$odb" ]; then
    ODB=$odb MARKERS=$out/antenna_markers.csv QT_QPA_PLATFORM=offscreen \
      openroad -no_init -no_splash -exit scripts/antenna_cells.tcl 2>&1 | grep '^antenna_cells' \
      || echo "check_antennas_gds: the cells at the markers could not be named"
  fi
  return $outcome
}

if [ "${1:-}" = "--cases" ]; then
  out=$2
  rm -rf "$out"
  mkdir -p "$out"
  "${PYTHON_EXE:-python3}" tests/cases/antenna/make_gds.py "$out" || exit 1
  failures=0

  # Expect a long Metal2 wire to fail alone and behind a diode that joins on Metal3,
  # and to pass with a diode joined on Metal1.
  for case in bare:1 diode_metal3:1 diode_metal1:0; do
    name=${case%%:*}
    expected=${case##*:}
    check_stream "$out/$name.gds" "$name" "$out/$name"
    outcome=$?
    if [ $outcome -eq "$expected" ]; then
      echo "check_antennas_gds: case $name gave $outcome as expected"
    else
      echo "check_antennas_gds: FAIL case $name gave $outcome, expected $expected"
      failures=$((failures + 1))
    fi
  done
  [ $failures -eq 0 ] && echo "check_antennas_gds: every case gave its expected outcome"
  exit $((failures > 0))
fi

[ $# -ge 3 ] || { echo "usage: $0 GDS TOPCELL OUT_DIR [ODB] | --cases OUT_DIR"; exit 2; }
check_stream "$@"
outcome=$?
case $outcome in
  0) echo "check_antennas_gds: PASS $2, no marker" ;;
  1) echo "check_antennas_gds: FAIL $2, see $3/antenna_markers.csv" ;;
  *) echo "check_antennas_gds: FAIL $2, the check could not run" ;;
esac
exit $outcome
