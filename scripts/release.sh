#!/usr/bin/env bash
# ============================================================================
# release.sh : hand-off views of both levels, with their manifest
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

release=${RELEASE_DIR:-build/release}

fail() {
    echo "FAIL  release  $*" >&2
    exit 1
}

# ============================================================================
# Manifest check
# ============================================================================

if [ "${1:-}" = --check ]; then
    folder=${2:-$release}
    manifest=$folder/MANIFEST.txt
    [ -r "$manifest" ] || fail "cannot read $manifest"
    checked=0
    failed=0
    declare -A listed=()
    while IFS= read -r line; do
        case $line in '#'* | '') continue ;; esac
        if ! [[ $line =~ ^([0-9a-f]{64})\ +([0-9]+)\ +(.+)$ ]]; then
            echo "$manifest: unparsed line: $line"
            failed=$((failed + 1))
            continue
        fi
        hash=${BASH_REMATCH[1]}
        size=${BASH_REMATCH[2]}
        path=${BASH_REMATCH[3]}
        listed[$path]=1
        checked=$((checked + 1))
        if [ ! -f "$folder/$path" ]; then
            echo "$path: FAILED, missing"
            failed=$((failed + 1))
        elif [ "$(stat -c %s "$folder/$path")" != "$size" ]; then
            echo "$path: FAILED, $(stat -c %s "$folder/$path") bytes against $size"
            failed=$((failed + 1))
        elif [ "$(sha256sum "$folder/$path" | cut -d ' ' -f 1)" != "$hash" ]; then
            echo "$path: FAILED, checksum"
            failed=$((failed + 1))
        fi
    done <"$manifest"
    [ "$checked" -gt 0 ] || fail "$manifest lists no files"

    # Files that the manifest does not list
    while IFS= read -r path; do
        if [ -z "${listed[$path]:-}" ]; then
            echo "$path: FAILED, not in the manifest"
            failed=$((failed + 1))
        fi
    done < <(cd "$folder" && find . -type f ! -path ./MANIFEST.txt -printf '%P\n' | sort)

    if [ "$failed" -ne 0 ]; then
        fail "$folder differs from $manifest in $failed places"
    fi
    echo "PASS  release  $checked files in $folder match $manifest"
    exit 0
fi

# ============================================================================
# Inputs
# ============================================================================

chip_run=${1:-build/chip}
channel_run=${2:-build/channel}
threads=${THREADS:-2}

for tool in openroad make git sha256sum; do
    command -v $tool >/dev/null || fail "$tool not found"
done

missing=()
for file in "$chip_run"/6_final.{odb,def,gds} "$chip_run"/6_final_{slow,typ,fast}.spef \
    "$channel_run"/6_final.{odb,def,gds} "$channel_run"/6_final_{slow,typ,fast}.spef \
    "$channel_run"/views/obb_channel.lef "$channel_run"/views/obb_channel_{slow,typ,fast}.lib; do
    [ -r "$file" ] || missing+=("$file")
done
if [ ${#missing[@]} -ne 0 ]; then
    fail "missing input: ${missing[*]}"
fi
chip_run=$(realpath "$chip_run")
channel_run=$(realpath "$channel_run")

rm -rf "$release" build/release-work
mkdir -p "$release"/{chip,channel} build/release-work
work=$(realpath build/release-work)
SECONDS=0

# ============================================================================
# Netlists and constraints, one session a level and mode
# ============================================================================

for level in chip channel; do
    if [ $level = chip ]; then
        run=$chip_run
    else
        run=$channel_run
    fi
    for mode in func shift capture; do
        log=$work/${level}_$mode.log
        make -s --no-print-directory LEVEL=$level run SCRIPT=scripts/release.tcl \
            BUILD_DIR="$run" CHANNEL_DIR="$channel_run/views" THREADS="$threads" \
            SIGNOFF_MODE=$mode RELEASE_OUT="$work/$level" >"$log" 2>&1 \
            || fail "$level $mode session failed (see $log)"
        if grep -q '^\[ERROR' "$log"; then
            fail "$level $mode session reported an error (see $log)"
        fi
    done
done

# ============================================================================
# Generated-file headers
# ============================================================================

# Copy a text view below a header in its format's comment syntax
# (verilog, hash or liberty), naming the file and where it came from.
rule='============================================================================'
stamp() {
    local syntax=$1 source=$2 target=$3 title=$4 origin=$5
    [ -s "$source" ] || fail "$source is missing or empty"
    local name
    name=$(basename "$target")
    local lines=("$rule" "$name : $title" "$rule")
    while IFS= read -r line; do
        lines+=("$line")
    done < <(fold -s -w 74 <<<"$origin" | sed 's/ *$//')
    {
        case $syntax in
        verilog) printf '// %s\n' "${lines[@]}" ;;
        hash) printf '# %s\n' "${lines[@]}" ;;
        liberty)
            printf '/* %s\n' "${lines[0]}"
            printf '   %s\n' "${lines[@]:1:${#lines[@]}-2}"
            printf '   %s */\n' "${lines[-1]}"
            ;;
        esac
        echo
        cat "$source"
    } >"$target"
}

# Where each level's database comes from, as the generated headers give it
final_chip=${RELEASE_CHIP_ORIGIN:-"6_final.odb of make chip-final (ECO final step, flow/scripts/eco.tcl)"}
final_channel=${RELEASE_CHANNEL_ORIGIN:-"6_final.odb of make channel (ECO final step, flow/scripts/eco.tcl)"}
views_origin=${RELEASE_VIEWS_ORIGIN:-"make channel-views"}

# ============================================================================
# Chip
# ============================================================================

out=$release/chip
cp "$chip_run/6_final.gds" "$out/obb_chip.gds"
cp "$chip_run/6_final.odb" "$out/obb_chip.odb"
cp "$chip_run/6_final.def" "$out/obb_chip.def"
for corner in slow typ fast; do
    cp "$chip_run/6_final_$corner.spef" "$out/obb_chip_$corner.spef"
done

stamp verilog "$work/chip/obb_chip.pg.v" "$out/obb_chip.pg.v" \
    "obb_chip netlist with supplies and physical cells" \
    "Generated by scripts/release.sh with write_verilog from $final_chip. Do not edit."
stamp verilog "$work/chip/obb_chip.v" "$out/obb_chip.v" \
    "obb_chip netlist without supplies or physical cells" \
    "Generated by scripts/release.sh with write_verilog from $final_chip. Do not edit."
for mode in func shift capture; do
    stamp hash "$work/chip/obb_chip_$mode.sdc" "$out/obb_chip_$mode.sdc" \
        "obb_chip constraints in $mode mode" \
        "Generated by scripts/release.sh with write_sdc after reading constraints/chip.sdc with SIGNOFF_MODE=$mode on $final_chip. Do not edit."
done

# ============================================================================
# Channel
# ============================================================================

out=$release/channel
cp "$channel_run/6_final.gds" "$out/obb_channel.gds"
cp "$channel_run/6_final.odb" "$out/obb_channel.odb"
cp "$channel_run/6_final.def" "$out/obb_channel.def"
for corner in slow typ fast; do
    cp "$channel_run/6_final_$corner.spef" "$out/obb_channel_$corner.spef"
done

stamp hash "$channel_run/views/obb_channel.lef" "$out/obb_channel.lef" \
    "obb_channel abstract" \
    "Generated by $views_origin (flow/scripts/abstract.tcl) from the routed channel, and copied by scripts/release.sh. Do not edit."
for corner in slow typ fast; do
    stamp liberty "$channel_run/views/obb_channel_$corner.lib" "$out/obb_channel_$corner.lib" \
        "obb_channel timing model, $corner corner" \
        "Generated by $views_origin (flow/scripts/abstract.tcl) from the routed channel and its $corner parasitics, and copied by scripts/release.sh. Do not edit."
done
stamp verilog "$work/channel/obb_channel.pg.v" "$out/obb_channel.pg.v" \
    "obb_channel netlist with supplies and physical cells" \
    "Generated by scripts/release.sh with write_verilog from $final_channel. Do not edit."
stamp verilog "$work/channel/obb_channel.v" "$out/obb_channel.v" \
    "obb_channel netlist without supplies or physical cells" \
    "Generated by scripts/release.sh with write_verilog from $final_channel. Do not edit."
for mode in func shift capture; do
    stamp hash "$work/channel/obb_channel_$mode.sdc" "$out/obb_channel_$mode.sdc" \
        "obb_channel constraints in $mode mode" \
        "Generated by scripts/release.sh with write_sdc after reading constraints/channel.sdc with SIGNOFF_MODE=$mode on $final_channel. Do not edit."
done

# ============================================================================
# Manifest
# ============================================================================

# The work tree is compared with the commit, so a release from a modified
# checkout says so.
changes=$(git status --porcelain --untracked-files=normal)
{
    echo "# Organdyne-BB hand-off views, written by scripts/release.sh"
    echo "# commit   $(git rev-parse HEAD)"
    if [ -z "$changes" ]; then
        echo "# tree     equal to the commit"
    else
        echo "# tree     differs from the commit in $(wc -l <<<"$changes") paths:"
        sed 's/^/#          /' <<<"$changes"
    fi
    echo "# sha256, size in bytes, path"
    (cd "$release" && find . -type f ! -path ./MANIFEST.txt -printf '%P\n' | sort) \
        | while IFS= read -r path; do
            printf '%s  %12d  %s\n' "$(sha256sum "$release/$path" | cut -d ' ' -f 1)" \
                "$(stat -c %s "$release/$path")" "$path"
        done
} >"$work/MANIFEST.txt"
mv "$work/MANIFEST.txt" "$release/MANIFEST.txt"

echo "PASS  release  $(grep -vc '^#' "$release/MANIFEST.txt") files in $release in $SECONDS s"
