#!/bin/sh
# Hand-off SDC of one level, mode and corner, written out and read back in OpenSTA
#
# usage: handoff_sdc.sh DESIGN MODE CORNER MODE_SDC SIGNOFF_RUN OUT_DIR WORK_DIR
# HANDOFF_LIBS names the corner's Liberty files. With HANDOFF_SELF_TEST=1 the
# check must also fail on a copy that names a port the netlist lacks.
set -eu
design=$1
mode=$2
corner=$3
source_sdc=$4
run=$5
out_dir=$6
work=$7
here=$(cd "$(dirname "$0")/.." && pwd)

case $corner in
    slow) signoff_corner=SS ;;
    typical) signoff_corner=TT ;;
    fast) signoff_corner=FF ;;
    *) echo "handoff_sdc: no corner $corner"; exit 1 ;;
esac

name=${design}_${mode}_${corner}
export HANDOFF_NETLIST="$run/layout/final.v"
export HANDOFF_DESIGN="$design"
effective="$run/timing/$mode/$signoff_corner/effective.sdc"
for file in "$HANDOFF_NETLIST" "$effective" "$source_sdc"; do
    test -f "$file" || { echo "handoff_sdc: $file is missing"; exit 1; }
done
mkdir -p "$work"

# Written out
HANDOFF_SDC="$source_sdc" HANDOFF_REFERENCES="$effective" HANDOFF_OUT="$out_dir/$name.sdc" \
HANDOFF_CORNER="$corner" \
    sta -no_init -exit "$here/flow/common/write_handoff_sdc.tcl" > "$work/$name.write.log" 2>&1 \
    || { tail -5 "$work/$name.write.log"; echo "handoff_sdc: $name could not be written"; exit 1; }

# Read back: no message while the SDC is read, and the timer holds exactly
# what it held in sign-off's session.
check() {
    sdc=$1
    label=$2
    HANDOFF_SDC="$sdc" HANDOFF_READ_BACK="$work/$label.read_back.sdc" \
        sta -no_init -exit "$here/flow/common/check_handoff_sdc.tcl" > "$work/$label.check.log" 2>&1 \
        || { tail -5 "$work/$label.check.log"; return 1; }
    sed -n '/^HANDOFF SDC BEGIN/,/^HANDOFF SDC END/p' "$work/$label.check.log" > "$work/$label.messages"
    grep -q '^HANDOFF SDC END' "$work/$label.messages" || return 1
    if grep -v '^HANDOFF SDC' "$work/$label.messages" | grep -q .; then
        grep -v '^HANDOFF SDC' "$work/$label.messages" | head -5
        return 1
    fi
    # OpenSTA writes the constraints in a fixed order of kinds, but the derates of
    # several library cells in the order of an unordered table, which differs from
    # one session to the next. The two files must hold the same lines, each as
    # often; the line order is compared only where it is not that table's.
    sort "$work/$label.read_back.sdc" > "$work/$label.read_back.sorted"
    sort "$effective" > "$work/$label.effective.sorted"
    diff "$work/$label.read_back.sorted" "$work/$label.effective.sorted" > "$work/$label.diff" \
        || { head -5 "$work/$label.diff"; return 1; }
    grep -v '^set_timing_derate .*\[get_lib_cells ' "$work/$label.read_back.sdc" > "$work/$label.read_back.ordered"
    grep -v '^set_timing_derate .*\[get_lib_cells ' "$effective" > "$work/$label.effective.ordered"
    diff "$work/$label.read_back.ordered" "$work/$label.effective.ordered" > "$work/$label.diff" \
        || { head -5 "$work/$label.diff"; return 1; }
}

check "$out_dir/$name.sdc" "$name" || { echo "handoff_sdc: $name does not read as sign-off read its mode SDC"; exit 1; }
echo "handoff_sdc: $name reads clean and equals sign-off's constraints ($effective)"

if [ "${HANDOFF_SELF_TEST:-0}" = 1 ]; then
    sed '0,/\[get_ports \([A-Za-z_]*\)\]/s//[get_ports \1_missing]/' "$out_dir/$name.sdc" > "$work/$name.broken.sdc"
    if check "$work/$name.broken.sdc" "$name.broken" > /dev/null; then
        echo "handoff_sdc: the check passed a copy of $name that names a missing port"
        exit 1
    fi
    echo "handoff_sdc: the check fails a copy of $name that names a missing port, as it must"
fi
