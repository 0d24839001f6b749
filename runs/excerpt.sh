#!/bin/bash
# Makes runs/signoff-release-COMMIT.txt from the console log of a release run: runs/excerpt.sh LOG COMMIT
# A third argument replaces the heading, for the log of another run.
log=$1
commit=$2
heading=$3
{
if [ -n "$heading" ]; then
  echo "$heading"
else
echo "Excerpt of 'make signoff SIGNOFF_FLAGS=--release' on a clean checkout of commit $commit (signoff 1.6d): the whole sign-off of each revision with the release bars, the command's note lines kept, the project's own checks, the power of each mode of the base and ECO revisions and the slack and port skew of all four against the release's targets, with each listed miss printed as open. Lines were taken from the run's console log with grep; nothing else is changed. The ECO's equivalence verdicts are in tools/log-excerpts.rst, and the last lines give the run's time and exit status. The power runs ran three at a time, so their lines interleave."
fi
echo
grep -E "^signoff run |^(PASS|FAIL|N/A)  +[a-z]|^ +note: |^ +fail |^spare trial: |^SPARE TRIAL |^figures: |^SIGNOFF |^FOURSTATE |^clock gates checked|^gating-trace: (registers|[0-9]+ passed|listed)|^test=[^ ]+: [0-9]+ signals differ|^gate rule: |^[0-9]+ passed, [0-9]+ failed|^(PASS|FAIL) (run|tb_gate)|^GATING TRACE |^SCAN SHIFT |^clock-path slew limit|^SUMMARY |^CLOCK REPORT |^check: |^handoff-check: |^mode   corner|^(func|shift) +(ss|tt|ff)_|^HANDOFF CHECK |^FLAG PROOF |^frozen|^FROZEN|^power in mode|^  (clock|sequential|combinational|macro|leakage) +[0-9]|^POWER TARGET |^TIMING TARGET|^OPEN |^CLOCK TARGET|^signoff: |^layers: PASS|^make(\[[0-9]\])?: \*\*\*|^make signoff: |^exit |^real[[:space:]]" "$log"
}
