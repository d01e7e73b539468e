#!/bin/bash
# Run-time copy of the installed ASAP7 platform on the new memory release.
set -euo pipefail

kit=${KIT_PLATFORM:-$FLOW_HOME/platforms/asap7}
copy=${1:-build/platform/asap7}
withdrawn=fakeram7_64x256

rm -rf "$copy" "$copy.partial"
mkdir -p "$(dirname "$copy")"
cp -a "$kit" "$copy.partial"

# remove the withdrawn shape's views
views=$(cd "$copy.partial" && find . -type f -name "$withdrawn.*" | sort)
if [ "$(echo "$views" | wc -w)" -ne 3 ]; then
    echo "expected the LEF, Liberty and Verilog of $withdrawn in $kit, found: $views" >&2
    exit 1
fi
for view in $views; do
    rm "$copy.partial/$view"
done

mv "$copy.partial" "$copy"
echo "platform copy in $copy without $withdrawn:" $views
