#!/bin/bash
# Four-state simulation of brehat_cfu with Icarus Verilog (tb/four_state_tb.sv).
#
#   scripts/four_state.sh [--yosys] [RTL files ...] [+cycles=N]
#   scripts/four_state.sh --netlist DATABASE.odb|NETLIST.v [+cycles=N]
#
# Without files the RTL list of design.json is taken. --yosys first turns the RTL
# into a generic Verilog netlist with Yosys (read_slang, proc), for RTL that Icarus
# cannot parse. --netlist simulates a gate netlist of the flow instead, written out
# with openroad when a database is given. Exits non-zero when a control output is X
# or Z after reset, or when the simulation cannot be built or run.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${FOUR_STATE_BUILD:-build/four_state}
mkdir -p "$build"

via_yosys=0
design=
rtl=()
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --yosys) via_yosys=1 ;;
    --netlist)
      [ $# -ge 2 ] || { echo "four_state.sh: --netlist needs a database or a netlist" >&2; exit 2; }
      design=$2
      shift
      ;;
    +*) plusargs+=("$1") ;;
    *) rtl+=("$1") ;;
  esac
  shift
done
if [ -n "$design" ] && { [ $via_yosys -eq 1 ] || [ ${#rtl[@]} -ne 0 ]; }; then
  echo "four_state.sh: --netlist takes no RTL files and no --yosys" >&2
  exit 2
fi
if [ -z "$design" ] && [ ${#rtl[@]} -eq 0 ]; then
  [ -f design.json ] || { echo "four_state.sh: no RTL files given and no design.json" >&2; exit 2; }
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

cell_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cells=$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v
models=(models/fakeram_256x128.v models/fakeregfile_128x64.v)
for file in "${rtl[@]}" "${models[@]}" "$cells" ${design:+"$design"}; do
  [ -f "$file" ] || { echo "four_state.sh: $file is missing" >&2; exit 2; }
done
start=$(date +%s)

# Yosys keeps the clock gate and the macros as instances, so they get their own models below.
if [ $via_yosys -eq 1 ]; then
  cat > "$build/blackboxes.v" <<'VERILOG'
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeregfile_128x64 (output [63:0] rdata_out, input [6:0] raddr_in, input ren_in, input rclk, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, input wen_in, input wclk); endmodule
VERILOG
  yosys -q -p "read_verilog -lib $build/blackboxes.v; read_slang ${rtl[*]} --top brehat_cfu; hierarchy -top brehat_cfu; proc; bwmuxmap; opt_clean; write_verilog -noattr $build/brehat_cfu_generic.v" \
    > "$build/yosys.log" 2>&1 || {
    cat "$build/yosys.log" >&2
    echo "four_state.sh: Yosys cannot read the RTL" >&2
    exit 1
  }
  rtl=("$build/brehat_cfu_generic.v")
fi

libraries=(-l "$cells")
if [ -n "$design" ]; then
  case $design in
    *.odb)
      # Own copy, since the flow may rewrite its results meanwhile
      cp "$design" "$build/design.odb"
      ODB_FILE=$build/design.odb VERILOG_FILE=$build/netlist.v \
        openroad -exit -no_init -no_splash scripts/write_netlist.tcl > "$build/netlist.log" 2>&1 || {
        cat "$build/netlist.log" >&2
        echo "four_state.sh: openroad cannot write the netlist" >&2
        exit 1
      }
      [ -s "$build/netlist.v" ] || { echo "four_state.sh: no netlist written" >&2; exit 1; }
      rtl=("$build/netlist.v")
      ;;
    *.v) rtl=("$design") ;;
    *) echo "four_state.sh: $design is neither an .odb nor a .v" >&2; exit 2 ;;
  esac

  # The platform has models for RVT only. LVT and SLVT cells have the same functions,
  # so they get copies of the RVT models with the suffix of the cell names changed.
  mkdir -p "$build/cells"
  libraries=()
  for file in "$cell_dir"/asap7sc7p5t_*_RVT_*.v; do
    libraries+=(-l "$file")
    for flavour in L SL; do
      copy=$build/cells/$(basename "${file/_RVT_/_${flavour}VT_}")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" > "$copy"
      libraries+=(-l "$copy")
    done
  done
fi

# Cell files are read as libraries, so only the cells in use are elaborated.
iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb "${rtl[@]}" "${models[@]}" tb/four_state_tb.sv \
  "${libraries[@]}" > "$build/build.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$build/build.log" | head -40 >&2
  echo "four_state.sh: Icarus Verilog cannot build the simulation" >&2
  exit 1
}
built=$(date +%s)

status=0
vvp -n "$build/four_state.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
finished=$(date +%s)
cat "$build/run.log"
echo "four_state.sh: build $((built - start)) s, simulation $((finished - built)) s"
if [ $status -ne 0 ] || [ "$(grep -E '^FOUR-STATE (PASS|FAIL)' "$build/run.log" | tail -1)" != "FOUR-STATE PASS" ]; then
  echo "four_state.sh: failed" >&2
  exit 1
fi
