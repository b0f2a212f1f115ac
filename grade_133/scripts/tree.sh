#!/usr/bin/env bash
# the tree in which the grade runs the release's flow scripts: the release's flow, Makefile and
# design file, the grade's RTL, its SDC in place of the release's functional files, and its
# settings after the release's. Files are copied only where their contents changed, so that
# make sees the dates of unchanged inputs as they were.
set -euo pipefail
tree=$1
rtl=$2
stage=$tree.stage

rm -rf "$stage"
mkdir -p "$stage/eco/edge_hold" "$stage/grade_133" "$stage/runs"
cp -r flow "$stage/flow"
cp Makefile design.json "$stage/"
cp eco/edge_hold/eco.mk "$stage/eco/edge_hold/"
cp grade_133/grade.mk grade_133/settings.tcl "$stage/grade_133/"
cp -r "$rtl" "$stage/rtl"
cp grade_133/sdc/chert_ct.sdc grade_133/sdc/func.sdc "$stage/flow/sdc/"
printf '\n# the 133 MHz grade\nsource grade_133/settings.tcl\n' >> "$stage/flow/config.tcl"


# the tree's build folder is the grade's own
mkdir -p "$tree"
rsync -rc --delete --exclude /build "$stage/" "$tree/"
ln -sfn .. "$tree/build"
rm -rf "$stage"
