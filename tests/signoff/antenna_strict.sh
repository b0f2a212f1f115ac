#!/usr/bin/env bash
# Antenna ratios on the final GDS, with the metal and gates inside the SRAMs, by the kit's
# antenna rule deck in a stricter reading: a diode or a driver's diffusion counts for a gate
# only from the metal layer that joins it to the gate, so a layer's metal is counted unless a
# diode is already joined at that layer, and every ratio is held to the limit without a diode
# (rule Ant.b, 200); a gate at 200 to 220 in this reading is listed and stands (antenna_strict.py).
# The deck is rewritten at run time into CHECK_OUT; the kit's file is read where it lies.
# CHECK_GDS names the layout, CHECK_ANTENNA_THREADS the thread count. KLayout resolves a
# relative file name given to a rule deck against the input layout's folder, not the working
# folder, so every path handed to it (deck, layout, report) is made absolute first.
check=antenna_strict
source tests/signoff/common.sh

gds=${CHECK_GDS:-build/flow/final.gds}
threads=${CHECK_ANTENNA_THREADS:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
need_tools klayout sed
need_files "$gds" "$decks/antenna.drc" "$decks/sg13g2_tech_default.json"
gds=$(realpath -e "$gds") || fail "cannot resolve $gds"
decks=$(realpath -e "$decks") || fail "cannot resolve $decks"
out=$(realpath -e "$checks") || fail "cannot resolve $checks"

# the three edits, each of which must take, or the deck would check something else
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > $deck || fail "sed could not write $deck"
grep -q "put('has_diode', 0)" $deck || fail "the diode flag of $decks/antenna.drc was not found to rewrite"
grep -q '{ "d" => diode, var =>' $deck || fail "the layer ratio of $decks/antenna.drc was not found to rewrite"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $deck || fail "the layer area of $decks/antenna.drc was not found to rewrite"
grep -q "script_dir = '$decks'" $deck || fail "the rule file's folder in $decks/antenna.drc was not found to rewrite"

report=$out/antenna_strict.lyrdb
log=$checks/antenna_strict.klayout.log
rm -f $report
timeout 120m klayout -b -r "$deck" -rd input="$gds" -rd topcell=chert_ct -rd report="$report" -rd threads=$threads \
    > $log 2>&1 || fail "klayout failed or timed out, see $log"
[ -s $report ] || fail "klayout wrote no report, see $log"

# every item of every rule is a fault; the summary names each rule's count and the first items
${KLAYOUT_PYTHON:-$PYTHON_EXE} tests/signoff/antenna_strict.py "$report" "$gds" || exit 1
