#!/bin/bash
# ----------------------------------------------------------------------------
# run_cases.sh : lib_arcs.py on altered copies of a partition model
# ----------------------------------------------------------------------------
# Usage: run_cases.sh MODEL WORK_FOLDER

set -u
model=$1
work=$2
script=$(dirname "$0")/../../../scripts/lib_arcs.py
mkdir -p "$work"

# Cases
cp "$model" "$work/same.lib"
awk '/pin\("sym_data\[0\]"\)/ { inside = 1 }
     inside && /values\(/ && !done { sub(/values\("[-0-9.]+/, "values(\"999.5"); done = 1 }
     { print }' "$model" > "$work/value.lib"
sed 's/pin("sym_data\[3\]")/pin("sym_data_spare")/' "$model" > "$work/missing.lib"
head -c 200000 "$model" > "$work/cut.lib"

status=0
check() {
  local name=$1 wanted_code=$2 pattern=$3 code=0
  python3 "$script" --pins 'sym_data*' "$model" "$work/$name.lib" > "$work/$name.log" 2>&1 || code=$?
  if [ "$code" = "$wanted_code" ] && grep -qE "$pattern" "$work/$name.log"; then
    printf '%-8s PASS  exit %s  %s\n' "$name" "$code" "$(grep -m 1 -E "$pattern" "$work/$name.log" | sed 's/^ *//')"
  else
    printf '%-8s FAIL  exit %s, wanted %s and a line like %s, see %s\n' "$name" "$code" "$wanted_code" \
      "$pattern" "$work/$name.log"
    status=1
  fi
}

check same    0 ' 8 pins, 64 tables, 0 differ$'
check value   0 'sym_data\[0\] +arc 1 \(clk rising_edge\) cell_rise +largest difference [0-9.]+$'
check missing 1 'fault: pin sym_data\[3\] is missing'
check cut     1 'FAIL|fault'
exit $status
