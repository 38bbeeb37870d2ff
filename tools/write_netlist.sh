#!/usr/bin/env bash
# $1 database, $2 Verilog netlist to write.
set -euo pipefail
mkdir -p "$(dirname "$2")"
NETLIST_DB=$1 NETLIST_OUT=$2 laypnr -exit "$(dirname "$0")/write_netlist.tcl" > "$2.log" 2>&1 || {
  tail -n 20 "$2.log"
  exit 1
}
