#!/bin/sh
# The tree check must pass a netlist with the TAP gates of tests/cases/fix_tree, and fail on the synchronizer
# output entering one cone twice, an AO22 in a cone, a missing stage, a cone that reaches another register or an
# input port, a line it cannot read, a missing source and, where given, a netlist whose gates lack the reset
# stages (release 2.3's).
# Usage: fix_tree_bad.sh BEFORE_NETLIST|- LEF...
set -u
before=$1
shift
python=${PYTHON_EXE:-python3}
fixed=tests/cases/fix_tree/fixed.v
status=0

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT


check_case() {
    name=$1
    netlist=$2
    message=$3
    if "$python" scripts/fix_tree.py --netlist "$netlist" --lef $lefs --table "$work/$name.txt" \
        > "$work/$name.log" 2>&1; then
        echo "fix tree test: the $name case passed, but must fail"
        status=1
    elif ! grep -qF "$message" "$work/$name.log"; then
        echo "fix tree test: the $name case failed for another reason"
        cat "$work/$name.log"
        status=1
    else
        echo "fix tree test: the $name case fails as it must ($(grep -F "$message" "$work/$name.log" | head -1))"
    fi
}

edit() {
    sed "$1" "$fixed" > "$work/$2.v"
    if cmp -s "$fixed" "$work/$2.v"; then
        echo "fix tree test: the edit for the $2 case changed nothing in $fixed"
        exit 1
    fi
}

lefs="$*"

# The fixed gates
if ! "$python" scripts/fix_tree.py --netlist "$fixed" --lef $lefs --table "$work/fixed.txt" > "$work/fixed.log" 2>&1; then
    echo "fix tree test: the fixed gates do not pass, so the cases show nothing"
    cat "$work/fixed.log"
    exit 1
fi
echo "fix tree test: the fixed gates pass"

# The synchronizer output into the select cone a second time, through the last gate
edit 's/AND2x2_ASAP7_75t_R fix_select (.A(select_old), .B(tap_ready),/AND3x1_ASAP7_75t_R fix_select (.A(select_old), .B(tap_ready), .C(tap_sync_n),/' twice
check_case twice "$work/twice.v" "select: tap_sync_n enters the cone 2 times"

# An AO22 of the same function as the last gate of the select cone
edit 's/AND2x2_ASAP7_75t_R fix_select (.A(select_old), .B(tap_ready),/AO22x1_ASAP7_75t_R fix_select (.A1(select_old), .A2(tap_ready), .B1(select_old), .B2(tap_ready),/' ao22
check_case ao22 "$work/ao22.v" "select: fix_select (AO22x1_ASAP7_75t_R, line"

# tap_rst_n left out of tap_ready
edit 's/NOR2xp33_ASAP7_75t_R fix_ready (.A(reset_stage_n), .B(rst_n_n),/INVx1_ASAP7_75t_R fix_ready (.A(reset_stage_n),/' stage
check_case stage "$work/stage.v" "start: tap_rst_n does not enter the cone"

# The select sink's own flop in place of the tdo flop
edit 's/fix_tdo (.A(tdo_blocked), .B(tdo_n),/fix_tdo (.A(tdo_blocked), .B(select_first_n),/' register
check_case register "$work/register.v" 'tdo port: reaches register u_mbist.u_select_sync.first_stage$_DFF_P_'

# trst_n itself in place of tap_rst_n
edit 's/fix_ready (.A(reset_stage_n), .B(rst_n_n),/fix_ready (.A(reset_stage_n), .B(trst_n),/' port
check_case port "$work/port.v" "select: reaches input port trst_n"

# A connection without its comma
edit 's/fix_start (.A(start_old), .B(tap_ready),/fix_start (.A(start_old) .B(tap_ready),/' unparsed
check_case unparsed "$work/unparsed.v" "unparsed.v:$(grep -n 'fix_start (' "$fixed" | cut -d: -f1): line not understood"

# tap_rst_n under another name
edit 's/\\u_tap.tap_rst_n\$_DFF_P_ /\\u_tap.tap_rst_n_spare$_DFF_P_ /' missing
check_case missing "$work/missing.v" 'source tap_rst_n: instance u_tap.tap_rst_n$_DFF_P_ not in the netlist'

# A netlist without the reset stages in the gates, where given (release 2.3's)
if [ "$before" = "-" ]; then
    echo "fix tree test: no netlist without the reset stages given, so that case was not run"
elif [ ! -s "$before" ]; then
    echo "fix tree test: $before is missing"
    status=1
else
    check_case before "$before" "select: tap_reset_stage does not enter the cone"
fi
exit $status
