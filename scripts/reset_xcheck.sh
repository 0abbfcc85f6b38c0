#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

bench=tb/reset_xcheck_tb.sv
macro_models="model/fakeregfile_128x64.sv model/fakeram_256x64.sv"
cell_models=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell

rtl_files() {
  local root=$1
  echo "$root/rtl/bpu_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/bpu_pkg\.sv$'
}

# The RTL instantiates the kit's clock gate, whose model takes its primitives from a second file.
rtl_cell_models() {
  echo "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$cell_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
}

all_cell_models() {
  local group
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    echo "$cell_models/asap7sc7p5t_$group.v"
  done
}

check_models() {
  local file
  for file in "$@"; do
    [ -f "$file" ] || { echo "FAIL: missing $file" >&2; exit 1; }
  done
}

command=${1:-}
case "$command" in
  rtl)
    out=$2
    mkdir -p "$out"
    check_models $(rtl_cell_models)
    { rtl_files .; echo $macro_models | tr ' ' '\n'; rtl_cell_models; echo $bench; } > "$out/files.f"
    ;;

  netlist)
    netlist=$2
    out=$3
    [ -s "$netlist" ] || { echo "FAIL: no netlist at $netlist" >&2; exit 1; }
    mkdir -p "$out"
    check_models $(all_cell_models)
    # The kit's models exist for the regular threshold voltage only, and
    # every cell has the same function at each threshold voltage.
    sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL|SRAM)\b/\1_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"
    { echo "$out/netlist.v"; echo $macro_models | tr ' ' '\n'; all_cell_models; echo $bench; } > "$out/files.f"
    ;;

  patched)
    patch_file=$2
    out=$3
    rm -rf "$out/rtl"
    mkdir -p "$out"
    cp -r rtl "$out/rtl"
    patch --quiet --forward --batch -p1 -d "$out" < "$patch_file"
    check_models $(rtl_cell_models)
    { rtl_files "$out"; echo $macro_models | tr ' ' '\n'; rtl_cell_models; echo $bench; } > "$out/files.f"
    ;;

  verdict)
    log=$2
    [ -f "$log" ] || { echo "FAIL: no log at $log"; exit 1; }
    if grep -q "RESET XCHECK FAIL" "$log" || ! grep -qx "RESET XCHECK PASS" "$log"; then
      grep -iE "error|fail" "$log" | head -n 20
      echo "FAIL: reset X check ($log)"
      exit 1
    fi
    echo "PASS: reset X check ($log)"
    ;;

  *)
    cat >&2 <<EOF
usage: $0 rtl OUT
       $0 netlist NETLIST OUT
       $0 patched PATCH OUT
       $0 verdict LOG
EOF
    exit 2
    ;;
esac
