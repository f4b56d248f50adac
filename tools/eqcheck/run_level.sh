#!/usr/bin/env bash
# Settings come from the calling make rule: EQ_LEVEL, EQ_TOP, EQ_RTL, EQ_LIBS, EQ_NETLIST, EQ_TEMPLATE,
# EQ_WORK, EQ_THREADS, EQ_BUDGET, EQ_SYNTH, EQ_CHECKER and, optionally, EQ_STAGES and EQ_BOX_PINS
# (MODULE.PIN:WIDTH words).
set -uo pipefail

name="eq_${EQ_LEVEL}"
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL ${name} $1 $2"
  echo "0 passed, 1 failed"
  exit 1
}

# INPUTS
for file in ${EQ_RTL} ${EQ_LIBS} ${EQ_NETLIST} "${EQ_TEMPLATE}"; do
  [ -f "$file" ] || fail missing "no file $file"
done
if [ -n "${EQ_STAGES:-}" ] && [ ! -d "${EQ_STAGES}" ]; then
  fail missing "no synthesis stages folder ${EQ_STAGES}"
fi

# The checker refuses a path through a symbolic link and inputs in its own folder.
mkdir -p "${EQ_WORK}"
work=$(realpath "${EQ_WORK}")/${EQ_LEVEL}
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE AND NETLIST COPY
# Scan outputs are dropped from both designs, and the boxes' scan inputs are tied to 0 in both, since the
# chains are stitched after synthesis; the scan shift simulation checks them.
libs=()
for lib in ${EQ_LIBS}; do libs+=(--lib "$lib"); done
if ! ${EQ_SYNTH:-gatesyn} ref --top "${EQ_TOP}" "${libs[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref_raw.v" ${EQ_RTL} > "$work/reference.log" 2>&1; then
  fail reference "the reference could not be written; see $work/reference.log"
fi
ties=()
for pin in ${EQ_BOX_PINS:-}; do ties+=(--tie-box-pin "$pin"); done
python3 "$here/netlist_copy.py" "$work/in/ref_raw.v" "$work/in/ref.v" --top "${EQ_TOP}" "${ties[@]}" \
  >> "$work/reference.log" 2>&1 || fail reference "the reference copy failed; see $work/reference.log"
mv "$work/in/ref_raw.v.boxes" "$work/in/ref.v.boxes"
rm -f "$work/in/ref_raw.v"
python3 "$here/netlist_copy.py" "${EQ_NETLIST}" "$work/in/net.v" --top "${EQ_TOP}" --remove-port scan_out "${ties[@]}" \
  > "$work/netlist.log" 2>&1 || fail netlist "the netlist copy failed: $(tail -1 "$work/netlist.log")"

hints=""
if [ -n "${EQ_STAGES:-}" ]; then
  cp -r "${EQ_STAGES}" "$work/in/stages"
  hints="hints: ['in/stages']"
fi
liberty=$(for lib in ${EQ_LIBS}; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
sed -e "s|@TOP@|${EQ_TOP}|g" -e "s|@LIBERTY@|${liberty}|" -e "s|@HINTS@|${hints}|" \
  -e "s|@THREADS@|${EQ_THREADS}|" -e "s|@BUDGET@|${EQ_BUDGET}|" "${EQ_TEMPLATE}" > "$work/job.yaml"

# PROOF
start=$(date +%s)
(cd "$work" && ${EQ_CHECKER:-eqcheck} --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o "Verdict: .*" "$work/run.log" | tail -1 | cut -c1-400)
cells=$(grep -c "^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]* " "${EQ_NETLIST}")

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused or failed run.
if [ "$status" -eq 0 ]; then
  echo "PASS ${name} exit_0 ${EQ_NETLIST} (${cells} kit instances) against the RTL in ${seconds} s: ${verdict}"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL ${name} exit_${status} ${EQ_NETLIST} (${cells} kit instances) in ${seconds} s: ${verdict:-no verdict, see $work/run.log}"
echo "0 passed, 1 failed"
exit 1
