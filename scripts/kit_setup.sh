#!/usr/bin/env bash
# Run-time IHP SG13G2 platform
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
installed=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
release=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
kit=${1:-$root/build/kit/ihp-sg13g2}
overlay=$root/flow/kit
withdrawn=RM_IHPSG13_1P_512x64_c2_bm_bist
table_macro=RM_IHPSG13_1P_256x64_c2_bm_bist
stamp=$kit/.inputs.sha256

for path in "$installed/config.mk" "$release/lef/$table_macro.lef"; do
  [[ -f $path ]] || { echo "kit: missing $path" >&2; exit 1; }
done

# Hash every input by content
release_views=("$release"/*/"$table_macro"*)
inputs_hash=$(
  {
    sha256sum "${BASH_SOURCE[0]}" "$overlay"/*
    find "$installed" -type f -print0 | sort -z | xargs -0 sha256sum
    sha256sum "${release_views[@]}"
  } | sed "s|$root/||; s|$installed/||; s|$release/||" | sha256sum | cut -d' ' -f1
)
if [[ -f $stamp && $(cat "$stamp") == "$inputs_hash" ]]; then
  echo "kit: $kit is up to date"
  exit 0
fi

echo "kit: building $kit from $installed"
staging=$kit.staging
rm -rf "$staging"
mkdir -p "$staging"

# Copy the platform without the withdrawn macro or the kit's download script
tar -C "$installed" --exclude="*$withdrawn*" --exclude=sg13g2_update.py -cf - . | tar -C "$staging" -xf -

# Take the table macro's views from the SRAM release
for view in "${release_views[@]}"; do
  folder=$(basename "$(dirname "$view")")
  [[ -d $staging/$folder ]] || continue
  echo "kit: $folder/$(basename "$view") from the SRAM release"
  cp "$view" "$staging/$folder/"
done
for view in lef/$table_macro.lef gds/$table_macro.gds lib/${table_macro}_slow_1p08V_125C.lib \
            lib/${table_macro}_fast_1p32V_m55C.lib lib/${table_macro}_typ_1p20V_25C.lib \
            verilog/$table_macro.v cdl/$table_macro.cdl; do
  [[ -f $staging/$view ]] || { echo "kit: $view is missing" >&2; exit 1; }
done

# Install the track and global routing settings
cp "$overlay/make_tracks.tcl" "$overlay/fastroute.tcl" "$staging/"

# Fill with plain filler cells only, since decap before detailed routing breaks Metal1 spacing
sed -i 's/^export FILL_CELLS ?=.*/export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8/' "$staging/config.mk"
grep -q '^export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8$' "$staging/config.mk" \
  || { echo "kit: FILL_CELLS line not found in config.mk" >&2; exit 1; }

# Give the vias the kit's resistance per cut
# The platform's setRC.tcl gives them a tenth of the technology LEF's value, so the flow's estimates and
# its own extraction saw via-heavy nets as faster than the extracted layout is.
for via in Via1 Via2 Via3 Via4 TopVia1 TopVia2; do
  ohms=$(awk -v layer="$via" '$1 == "LAYER" && $2 == layer {inside = 1} inside && $1 == "RESISTANCE" {print $2; exit}' \
    "$staging/lef/sg13g2_tech.lef")
  [[ -n $ohms ]] || { echo "kit: no resistance for $via in the technology LEF" >&2; exit 1; }
  kilohms=$(awk -v ohms="$ohms" 'BEGIN {printf "%.4g", ohms / 1000}')
  grep -q "^set_layer_rc -via $via -resistance " "$staging/setRC.tcl" \
    || { echo "kit: no set_layer_rc line for $via in setRC.tcl" >&2; exit 1; }
  sed -i "s/^set_layer_rc -via $via -resistance .*/set_layer_rc -via $via -resistance $kilohms/" "$staging/setRC.tcl"
done

# Prove that no view of the withdrawn macro is left
"$root/scripts/check_withdrawn_macro.py" "$staging"

rm -rf "$kit"
mv "$staging" "$kit"
echo "$inputs_hash" > "$stamp"
echo "kit: done"
