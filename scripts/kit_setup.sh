#!/usr/bin/env bash
# ASAP7 run-time platform
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
kit_dir="${KIT_DIR:-$root/build/kit/asap7}"
withdrawn="fakeram_256x128"

[ -d "$source_dir" ] || { echo "kit: no platform at $source_dir"; exit 1; }

# Start from an empty copy so that no view of an older release survives
echo "kit: building $kit_dir from $source_dir"
rm -rf "$kit_dir"
mkdir -p "$kit_dir"

# Link every file except the withdrawn macro's views
skipped=0
linked=0
filtered=0
while IFS= read -r -d '' path; do
    relative="${path#$source_dir/}"
    name="$(basename "$relative")"
    mkdir -p "$kit_dir/$(dirname "$relative")"
    if [[ "$name" == *"$withdrawn"* ]]; then
        echo "kit: dropped $relative"
        skipped=$((skipped + 1))
        continue
    fi

    # Strip configuration lines that name it, and refuse any other file that does
    if zgrep -qa "$withdrawn" "$path" 2>/dev/null; then
        case "$name" in
            *.cfg|*.mk|*.tcl|*.lyt|*.txt)
                grep -v "$withdrawn" "$path" > "$kit_dir/$relative"
                echo "kit: removed its entries from $relative"
                filtered=$((filtered + 1))
                continue
                ;;
            *)
                echo "kit: $relative names $withdrawn and cannot be filtered"
                exit 1
                ;;
        esac
    fi
    ln -s "$path" "$kit_dir/$relative"
    linked=$((linked + 1))
done < <(find "$source_dir" \( -type f -o -type l \) -print0)

# Confirm that nothing left in the copy names the withdrawn macro
if find -L "$kit_dir" -name "*$withdrawn*" | grep -q .; then
    echo "kit: a view of $withdrawn is still present"
    exit 1
fi
if grep -rlqaR "$withdrawn" "$kit_dir" --include='*.lef' --include='*.lib' --include='*.v' --include='*.sv' --include='*.mk' --include='*.cfg' --include='*.tcl'; then
    echo "kit: a file in the copy still names $withdrawn"
    exit 1
fi

echo "kit: $linked files linked, $filtered filtered, $skipped dropped"
echo "$source_dir" > "$kit_dir/SOURCE"
