#!/bin/sh
# Four-state reset check
set -e
cd "$(dirname "$0")/.."
out=build/fourstate
mkdir -p $out
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Build the top with the macro and cell models
echo "fourstate: building"
iverilog -g2012 -o $out/fourstate.vvp tb/fourstate_tb.sv $files \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v \
  tb/models/ICGx2_ASAP7_75t_L.v tb/models/AO22x2_ASAP7_75t_L.v

# Run both reset orders
status=0
for order in 0 1; do
  echo "fourstate: reset order $order"
  vvp -n $out/fourstate.vvp +order=$order | tee $out/fourstate_$order.log
  grep -q "fourstate: PASS" $out/fourstate_$order.log || status=1
done
exit $status
