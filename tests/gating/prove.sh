#!/usr/bin/env bash
# ============================================================================
# prove.sh : clock gating of 1.4 units against the ungated 1.3 RTL
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$PWD
here=$root/tests/gating
base=${GATING_BASE:-cb9081e}
work=${GATING_WORK:-${BUILD_DIR:-build}/gating}
replace=${GATING_REPLACE:-}
depths=${GATING_DEPTHS:-"4 8 12 16 24 32"}
time_limit=${GATING_TIME_LIMIT:-1200}
jobs=${GATING_JOBS:-4}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
    echo "FAIL  gating  $*"
    exit 1
}

for tool in git yosys sby yosys-smtbmc yices-smt2 python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
git cat-file -e "$base^{commit}" 2>/dev/null || fail "commit $base not found"
[ -d "$kit" ] || fail "kit not found under PDK_ROOT"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# ============================================================================
# Units
# ============================================================================
units=(obb_xbar_bank obb_xbar obb_cordic obb_profile obb_capture obb_seq obb_hostif_clk obb_estimator)
declare -A sources=(
    [obb_xbar_bank]="obb_xbar_bank.sv obb_sram_bank.sv"
    [obb_xbar]="obb_xbar.sv obb_xbar_bank.sv obb_sram_bank.sv"
    [obb_cordic]="obb_cordic.sv"
    [obb_profile]="obb_profile.sv obb_sram_profile.sv"
    [obb_capture]="obb_pkg.sv obb_sync.sv obb_reset_sync.sv obb_capture.sv"
    [obb_seq]="obb_pkg.sv obb_sync.sv obb_seq.sv"
    [obb_hostif_clk]="obb_pkg.sv obb_sync.sv obb_hostif_clk.sv"
    [obb_estimator]="obb_pkg.sv obb_sram_epoch.sv obb_code_gen.sv obb_carrier_gen.sv obb_mixer.sv obb_cordic.sv obb_estimator.sv"
)
declare -A cuts=(
    [obb_xbar_bank]="obb_sram_bank"
    [obb_xbar]="obb_sram_bank"
    [obb_profile]="obb_sram_profile"
    [obb_estimator]="obb_sram_epoch obb_code_gen obb_carrier_gen"
)
declare -A clocks=(
    [obb_capture]="clk sclk"
)
macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist"

if [ $# -gt 0 ]; then
    for unit in "$@"; do
        [ -n "${sources[$unit]:-}" ] || fail "unknown unit $unit"
    done
    units=("$@")
fi

# ============================================================================
# Source checks
# ============================================================================
# Every RTL change since 1.3 must lie in a proved unit or be scan_en wiring.
# The channel has no clock gate of its own beyond 1.3's, and its changes are
# the errata E3 and E6 fixes, which tests/e3 and tests/e6 cover. The tck half
# of the host crossing has no clock gate either. Its changes, with their
# test_mode wiring, are the errata E1 and E7 fixes, which tests/host_reset
# covers. The clk half's reset exit waits for the tck half's core reset state
# since 1.5, so the 1.3 copy of the clk half gets the same change from
# hostif_clk_reset.patch, and obb_hostif.sv may carry that state's wiring.
# Since 1.7 status DROPPED has a clear of its own (erratum E9), so the 1.3
# copy of the sequencer gets it from seq_flag_clear.patch, and obb_core.sv
# and obb_hostif.sv may carry the clear's wiring.
changed=$(git diff --name-only "$base" -- rtl | grep -v -E '^rtl/obb_(channel|hostif_tck)\.sv$' | sort)
expected=$(printf 'rtl/%s.sv\n' obb_xbar_bank obb_xbar obb_cordic obb_profile obb_capture obb_seq \
    obb_hostif_clk obb_estimator obb_core obb_hostif | sort)
[ "$changed" = "$expected" ] || fail "RTL changed since $base in: $(comm -3 <(echo "$changed") <(echo "$expected") | xargs)"
for file in rtl/obb_core.sv rtl/obb_hostif.sv; do
    wiring=$(git diff -U0 "$base" -- "$file" | grep -E '^[-+]' | grep -vE '^(\+\+\+|---) ' \
        | grep -v scan_en | grep -vE '^\+ +(input  logic        test_mode,|\.test_mode +\(test_mode\),)$' \
        | grep -vE '^\+ +(logic        core_running;|\.core_running +\(core_running\),|\.tck_core_running\(core_running\),)$' \
        | grep -vE '^\+ +(logic        flag_clear_n;|output logic        flag_clear_n,|\.flag_clear_n +\(flag_clear_n\),)$')
    [ -z "$wiring" ] || fail "$file changed beyond scan_en and test_mode wiring: $wiring"
done

# Cut sub-units must be the same in both releases
for module in obb_sram_bank obb_sram_epoch obb_sram_profile obb_code_gen obb_carrier_gen; do
    git diff --quiet "$base" -- "rtl/$module.sv" || fail "cut sub-unit $module changed since $base"
done

# Sources of 1.3
mkdir -p "$work/rtl_1.3"
for file in $(echo "${sources[@]}" | tr ' ' '\n' | sort -u); do
    git show "$base:rtl/$file" >"$work/rtl_1.3/$file" || fail "rtl/$file not in $base"
done
command -v patch >/dev/null || fail "patch not found"
patch --fuzz=0 --batch -s "$work/rtl_1.3/obb_hostif_clk.sv" "$here/hostif_clk_reset.patch" \
    || fail "hostif_clk_reset.patch does not apply to the 1.3 copy of obb_hostif_clk.sv"
patch --fuzz=0 --batch -s "$work/rtl_1.3/obb_seq.sv" "$here/seq_flag_clear.patch" \
    || fail "seq_flag_clear.patch does not apply to the 1.3 copy of obb_seq.sv"

libraries=()
for macro in $macros; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done

# ============================================================================
# One unit
# ============================================================================
# Flatten one release of a unit, turn gated flops into enable flops and cut
# the sub-units named in cuts into ports.
prepare() {
    local unit=$1 copy=$2 dir=$3
    shift 3
    local files=("$@")
    local blackboxes=() cut_cells=()
    for module in ${cuts[$unit]:-}; do
        blackboxes+=(--blackboxed-module "$module")
        cut_cells+=("t:$module")
    done
    local clock_wires=()
    for clock in ${clocks[$unit]:-clk}; do
        clock_wires+=("w:$clock" %d)
    done
    yosys -q -l "$dir/$copy.log" -p "
        read_liberty -lib ${libraries[*]};
        read_slang --top $unit --ignore-assertions ${blackboxes[*]} ${files[*]};
        hierarchy -top $unit;
        proc -norom;
        memory_map;
        opt_clean;
        flatten;
        opt_clean;
        debug formalff -declockgate;
        opt_clean;
        select -assert-none t:\$*latch* t:\$mem*;
        select -assert-none t:\$*dff* %x:+[CLK] t:\$*dff* %d ${clock_wires[*]};
        zinit -all;
        write_rtlil $dir/${copy}_flat.il;
        expose -dff $unit;
        ${cut_cells[*]:+expose -evert ${cut_cells[*]};}
        rename $unit $copy;
        select $copy;
        write_rtlil -selected $dir/$copy.il" >/dev/null
}

prove_unit() {
    local unit=$1
    local dir=$work/$unit
    rm -rf "$dir"
    mkdir -p "$dir"
    local start=$SECONDS

    # 1.3 and 1.4 copies
    local old_files=() new_files=()
    for file in ${sources[$unit]}; do
        old_files+=("$work/rtl_1.3/$file")
        if [ -n "$replace" ] && [ "$(basename "$replace")" = "$file" ]; then
            new_files+=("$(cd "$(dirname "$replace")" && pwd)/$file")
        else
            new_files+=("$root/rtl/$file")
        fi
    done
    old_files+=("$here/proof_models.sv")
    new_files+=("$here/proof_models.sv")
    prepare "$unit" gold "$dir" "${old_files[@]}" \
        || { echo "FAIL  gating  $unit  1.3 preparation, see $dir/gold.log"; return 1; }
    prepare "$unit" gate "$dir" "${new_files[@]}" \
        || { echo "FAIL  gating  $unit  1.4 preparation, see $dir/gate.log"; return 1; }
    grep -E '^(clock|enable|found clock gate)' "$dir/gate.log" >"$dir/gates.txt"
    local gate_count
    gate_count=$(grep -c '^found clock gate' "$dir/gates.txt")
    [ "$gate_count" -gt 0 ] || { echo "FAIL  gating  $unit  no clock gate rewritten"; return 1; }

    # Miter
    python3 "$here/miter.py" --unit "$unit" --gold "$dir/gold.il" --gate "$dir/gate.il" \
        --flat "$dir/gold_flat.il" --cut-types "${cuts[$unit]:-}" --masks "$here/masks.txt" \
        --out "$dir/miter.sv" >"$dir/miter.log" \
        || { echo "FAIL  gating  $unit  $(tail -1 "$dir/miter.log")"; return 1; }

    # k-induction at rising depths
    local multiclock=off
    [ -n "${clocks[$unit]:-}" ] && multiclock=on
    local depth status
    for depth in $depths; do
        cat >"$dir/prove_$depth.sby" <<EOF
[options]
mode prove
depth $depth
multiclock $multiclock
timeout $time_limit

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv -formal miter.sv
prep -top miter

[files]
$dir/gold.il
$dir/gate.il
$dir/miter.sv
EOF
        sby -f -d "$dir/prove_$depth" "$dir/prove_$depth.sby" >"$dir/prove_$depth.log" 2>&1
        status=$(cat "$dir/prove_$depth/status" 2>/dev/null | awk '{print $1}')
        case "$status" in
            PASS)
                echo "PASS  gating  $unit  proved by $depth-induction, $gate_count gates, $((SECONDS - start)) s"
                return 0 ;;
            FAIL)
                local asserts step
                asserts=$(grep -oE 'Assert failed in miter: \S+' "$dir/prove_$depth.log" | awk '{print $NF}' | sort -u | xargs)
                step=$(grep -E 'basecase: .*Checking assertions in step' "$dir/prove_$depth.log" | tail -1 | grep -oE '[0-9]+\.\.$' | tr -d .)
                echo "FAIL  gating  $unit  ${asserts:-no assertion named} differs in step ${step:-?} (reset in step 0)," \
                    "trace $dir/prove_$depth/engine_0/trace.vcd, $((SECONDS - start)) s"
                return 1 ;;
            UNKNOWN) ;;
            *)
                echo "FAIL  gating  $unit  sby status ${status:-missing} at depth $depth, see $dir/prove_$depth.log"
                return 1 ;;
        esac
    done
    echo "FAIL  gating  $unit  induction undecided up to depth ${depths##* }, $((SECONDS - start)) s"
    return 1
}

# ============================================================================
# All units
# ============================================================================
passed=0
failed=0
for unit in "${units[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    prove_unit "$unit" >"$work/$unit.result" 2>&1 &
done
wait
for unit in "${units[@]}"; do
    cat "$work/$unit.result"
    if grep -q '^PASS  gating' "$work/$unit.result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "gating: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
