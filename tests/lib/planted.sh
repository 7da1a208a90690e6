# Planted-fault switch for the unit scripts, sourced by bash.
#
# Each unit script plants faults of its own in copies of the RTL or of its
# reference, and runs checks that must fail, to show that its cases can fail.
# UNIT_PLANTED=0 leaves those out and runs the cases alone. scripts/mutants
# sets it, since a fault planted by the mutant run is judged by the cases, and
# make unit runs the same scripts whole in the same make test. Any other value
# than 0 or 1 stops the script.

planted_runs=${UNIT_PLANTED:-1}
case $planted_runs in
  0) echo "note  planted faults of this script not run (UNIT_PLANTED=0)" ;;
  1) ;;
  *) echo "FAIL  UNIT_PLANTED must be 0 or 1, not '$planted_runs'" >&2; exit 2 ;;
esac

# True when the planted faults run: with_planted && job ...
with_planted() {
  [ "$planted_runs" = 1 ]
}

# The closing note of a script that left them out
planted_note() {
  with_planted || echo "note  planted faults of this script not run (UNIT_PLANTED=0)"
}
