#!/usr/bin/env bash
# =============================================================================
# xprop.sh : four-state reset simulation of the netlists in Icarus
# =============================================================================
# Usage: scripts/xprop.sh TOP_NETLIST TILE_NETLIST OUT_DIR [CASE.sed]
# Exit 0 for XPROP PASS, 1 for XPROP FAIL, 2 when the run could not be made.
# A case is a sed script applied to the netlist of the level that starts its
# name (vsp_top.* or vsp_tile.*).

set -uo pipefail

top_netlist=${1:?top netlist}
tile_netlist=${2:?tile netlist}
out_dir=${3:?output folder}
case_file=${4:-}

XPROP_SECONDS=${XPROP_SECONDS:-1200}

cannot_run() {
  echo "xprop: $*" >&2
  echo "xprop: could not run" >&2
  exit 2
}

# Tools and inputs
for tool in iverilog vvp python3 sed timeout; do
  command -v "$tool" >/dev/null || cannot_run "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT is not set"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
)
bench=tb/vsp_xprop_tb.sv
for file in "$top_netlist" "$tile_netlist" "$bench" "${models[@]}" ${case_file:+"$case_file"}; do
  [ -s "$file" ] || cannot_run "$file is missing or empty"
done

rm -rf "$out_dir"
mkdir -p "$out_dir" || cannot_run "cannot create $out_dir"

# Bad input
if [ -n "$case_file" ]; then
  case $(basename "$case_file") in
    vsp_top.*)  target=top_netlist ;;
    vsp_tile.*) target=tile_netlist ;;
    *)          cannot_run "$case_file names no level" ;;
  esac
  patched=$out_dir/$(basename "${!target}" .v).patched.v
  sed -f "$case_file" "${!target}" >"$patched" || cannot_run "$case_file does not apply"
  if cmp -s "$patched" "${!target}"; then
    cannot_run "$case_file changed nothing in ${!target}"
  fi
  diff "${!target}" "$patched" >"$out_dir/case.diff"
  printf -v "$target" '%s' "$patched"
  echo "xprop: $case_file applied to ${!target}"
fi

# Ideal clocks
# Every buffer adds a step in zero-delay simulation, so flip-flops behind a
# clock tree would take their edge later than the data launched at its root.
# The nets of the tree's buffers (clkbuf_* and delaybuf_*, and the ECO's delay
# buffers skewbuf_* and earlybuf_*) are joined to their
# inputs instead, which gives every flip-flop the edge in the same step.
join_clock_tree() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instance = re.compile(r"^[ \t]*sg13g2_buf_\d+[ \t]+(\\?(?:clkbuf|delaybuf|skewbuf|earlybuf)_\S*)\s*\((.*?)\);[ \t]*\n",
                      re.M | re.S)
pin = re.compile(r"\.([AX])\(\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\)")
joined = {}
for match in instance.finditer(text):
    pins = dict(pin.findall(match.group(2)))
    if set(pins) != {"A", "X"}:
        sys.exit(f"unexpected pins on {match.group(1)}")
    joined[pins["X"]] = pins["A"]

ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", text, re.M))
for net in joined:
    if net in ports:
        sys.exit(f"clock-tree net {net} is a port")

def root(net):
    while net in joined:
        net = joined[net]
    return net

text = instance.sub("", text)
declaration = re.compile(r"^\s*wire\s+(\\\S+|\w+)\s*;[ \t]*\n", re.M)
text = declaration.sub(lambda m: "" if m.group(1) in joined else m.group(0), text)
token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")

# An escaped name ends at white space: a plain name that gives way to one
# (a delay buffer's input net, joined to an escaped tree net, in run R23)
# is followed by the space that the escaped name needs.
def rename(match):
    name = match.group(0)
    if name not in joined:
        return name
    new = root(name)
    return new + " " if new.startswith("\\") else new

text = token.sub(rename, text)
open(target, "w").write(text)
print(f"xprop: {len(joined)} clock-tree buffers joined in {source}")
PYTHON
}

for level in top_netlist tile_netlist; do
  if grep -qE '^[[:space:]]*sg13g2_buf_[0-9]+[[:space:]]+\\?(clkbuf|delaybuf|skewbuf|earlybuf)_' "${!level}"; then
    ideal=$out_dir/${level%_netlist}.ideal.v
    join_clock_tree "${!level}" "$ideal" || cannot_run "cannot join the clock tree of ${!level}"
    printf -v "$level" '%s' "$ideal"
  fi
done

# Compile
# The kit's models give "sorry" notes on their specify blocks, which Icarus
# ignores without -gspecify. Those lines are kept out of the summary only.
echo "xprop: $top_netlist with $tile_netlist"
iverilog -g2012 -DFUNCTIONAL -s vsp_xprop_tb -o "$out_dir/xprop.vvp" \
  "$bench" "$top_netlist" "$tile_netlist" "${models[@]}" >"$out_dir/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out_dir/compile.log" | head -20
[ $status -eq 0 ] || cannot_run "iverilog failed, see $out_dir/compile.log"

# Simulate
timeout "$XPROP_SECONDS" vvp -n "$out_dir/xprop.vvp" >"$out_dir/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "vvp ran out of its $XPROP_SECONDS s"
grep -E '^(ERROR|xprop:)' "$out_dir/sim.log" | head -30

last=$(grep -E '^XPROP (PASS|FAIL)$' "$out_dir/sim.log" | tail -1)
case $last in
  "XPROP PASS")
    [ $status -eq 0 ] || cannot_run "vvp exited with $status after XPROP PASS"
    grep -q '^ERROR' "$out_dir/sim.log" && cannot_run "errors printed before XPROP PASS"
    echo "XPROP PASS"
    exit 0 ;;
  "XPROP FAIL")
    echo "XPROP FAIL"
    exit 1 ;;
  *)
    cannot_run "no verdict in $out_dir/sim.log (vvp exit $status)" ;;
esac
