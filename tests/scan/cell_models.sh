#!/usr/bin/env bash
# Usage: cell_models.sh OUTPUT. Writes Verilog models of the ASAP7 cells from their typical Liberty.
set -u
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
read=""
for vt in LVT RVT SLVT; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
              SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    read="$read read_liberty -ignore_miss_func $nldm/asap7sc7p5t_$file;"
  done
done
yosys -q -p "$read write_verilog -noattr $1" > "$1.log" 2>&1 || { tail -5 "$1.log"; exit 1; }
