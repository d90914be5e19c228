#!/usr/bin/env bash
# Cell count and threshold-voltage mix of a gate netlist (ASAP7 names: _L, _R, _SL), taps and fill aside
#   usage: cell_mix.sh NETLIST [SLVT_LIMIT_PCT]
set -euo pipefail
netlist=$1
limit=${2:-32}
[ -s "$netlist" ] || { echo "cell_mix: no netlist $netlist" >&2; exit 2; }

awk -v limit="$limit" '
  $1 ~ /^(module|endmodule|input|output|inout|wire|assign|reg|supply0|supply1)$/ { next }
  match($0, /^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+[^ \t(]+[ \t]*\(/) {
    cell = $1
    if (cell ~ /^(TAPCELL|FILLER|DECAP)/) { physical++; next }
    if (cell ~ /_ASAP7_75t_SL$/) slvt++
    else if (cell ~ /_ASAP7_75t_L$/) lvt++
    else if (cell ~ /_ASAP7_75t_R$/) rvt++
    else { macros[cell]++; next }
    cells++
  }
  END {
    if (cells == 0) { print "cell_mix: no standard cells found"; exit 2 }
    printf "standard cells %d: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)\n",
      cells, lvt, 100*lvt/cells, rvt, 100*rvt/cells, slvt, 100*slvt/cells
    for (m in macros) printf "other instances: %s %d\n", m, macros[m]
    if (physical) printf "tap, fill and decap cells, not counted: %d\n", physical
    if (100*slvt/cells > limit) { printf "cell_mix: FAIL, SLVT above %d%%\n", limit; exit 1 }
    printf "cell_mix: PASS, SLVT within %d%%\n", limit
  }' "$netlist"
