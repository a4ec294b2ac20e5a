#!/bin/sh
# Run-time copy of the kit's cell models in all three Vt flavours, for netlist simulation
# usage: kit_models.sh PLATFORM_DIR OUTPUT
set -e
models=$1/verilog/stdcell
output=$2
for file in AO INVBUF OA SIMPLE; do
  test -f "$models"/asap7sc7p5t_${file}_RVT_TT_201020.v || { echo "kit_models: no $file models in $models" >&2; exit 1; }
done
test -f "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v || { echo "kit_models: no SEQ models in $models" >&2; exit 1; }

mkdir -p "$(dirname "$output")"
rvt=$output.rvt
cat "$models"/asap7sc7p5t_AO_RVT_TT_201020.v "$models"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$models"/asap7sc7p5t_OA_RVT_TT_201020.v "$models"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$models"/empty.v > "$rvt"

# Flop and latch outputs get 10 ps. Without it a flop on a deeper clock
# branch can take its neighbour's new value in a zero-delay run, and a scan
# chain loses bits.
sed -e 's/buf (Q\(N*\), /buf #0.01 (Q\1, /' "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v >> "$rvt"

# Every file of the kit defines the same UDPs: keep the first of each.
awk '/^primitive/ {skip = seen[$2]++} !skip {print} /^endprimitive/ {skip = 0}' "$rvt" > "$output"

# The L and SL copies are renamed and leave out the UDPs.
for flavour in L SL; do
  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$rvt" \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" >> "$output"
done
rm -f "$rvt"
