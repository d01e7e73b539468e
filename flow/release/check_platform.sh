#!/bin/bash
# Fails unless the copy equals the installed platform less the withdrawn shape's three views.
set -euo pipefail

copy=${1:-build/platform/asap7}
kit=${KIT_PLATFORM:-$FLOW_HOME/platforms/asap7}
withdrawn="./lef/fakeram7_64x256.lef ./lib/NLDM/fakeram7_64x256.lib ./verilog/fakeram7_64x256.sv"

manifest() {
    (cd "$1" && find . -mindepth 1 -printf '%y %p %l\n' | sort | while read -r type path target; do
        case $type in
            f) echo "$path $(sha256sum < "$path" | cut -c1-64)" ;;
            l) echo "$path -> $target" ;;
            *) echo "$path $type" ;;
        esac
    done)
}

[ -d "$copy" ] || { echo "FAIL: no platform copy at $copy" >&2; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
manifest "$kit" > "$work/kit"
manifest "$copy" > "$work/copy"

# the kit must still hold the shape, or the comparison proves nothing
for view in $withdrawn; do
    grep -q "^$view " "$work/kit" || { echo "FAIL: $view is not in the installed kit" >&2; exit 1; }
done

grep -v -F -f <(printf '%s \n' $withdrawn) "$work/kit" > "$work/expected"
if ! diff "$work/expected" "$work/copy" > "$work/diff"; then
    echo "FAIL: $copy differs from $kit by more than the withdrawn fakeram7_64x256:" >&2
    sed 's/^/  /' "$work/diff" >&2
    exit 1
fi
echo "PASS: $copy is the installed kit without $(echo $withdrawn | wc -w) views of fakeram7_64x256 ($(wc -l < "$work/copy") entries compared)"
