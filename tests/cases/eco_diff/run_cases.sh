#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_cases.sh : ECO netlist comparison on its hand-made cases
# ----------------------------------------------------------------------------
# Every case compares base.v with one ECO netlist. The good ECO connects the
# spare AND2 to the lane's hit net and moves the INV _12_ onto its output.
#
#   case              ECO netlist              changes                   exit  printed
#   good              eco_good.v               changes_good.txt          0     ECO DIFF PASS
#   added_cell        eco_added_cell.v         changes_good.txt          1     added-instance
#   removed_cell      eco_removed_cell.v       changes_good.txt          1     removed-instance
#   resized_cell      eco_resized_cell.v       changes_good.txt          1     resized
#   undeclared_move   eco_undeclared_move.v    changes_good.txt          1     undeclared-move
#   missing_move      eco_missing_move.v       changes_good.txt          1     missing-move
#   spare_output      eco_spare_output.v       changes_spare_output.txt  1     spare-output
#   not_a_spare       eco_not_spare.v          changes_not_spare.txt     1     not-a-spare
#   port_added        eco_port_added.v         changes_good.txt          1     port-added
#   renamed_net       eco_renamed_net.v        changes_good.txt          1     net renamed
#   garbled_netlist   eco_garbled.v            changes_good.txt          2     ERROR
#   empty_netlist     eco_empty.v              changes_good.txt          2     no module found
#   garbled_changes   eco_good.v               changes_garbled.txt       2     expected INSTANCE/PIN
#   missing_file      eco_absent.v             changes_good.txt          2     cannot read
#
# Each case runs with spares_good.txt.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../../scripts/eco_netlist_diff.py"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cases=(
  "good             eco_good.v             changes_good.txt          0 ECO DIFF PASS"
  "added_cell       eco_added_cell.v       changes_good.txt          1 FAULT added-instance"
  "removed_cell     eco_removed_cell.v     changes_good.txt          1 FAULT removed-instance"
  "resized_cell     eco_resized_cell.v     changes_good.txt          1 FAULT resized"
  "undeclared_move  eco_undeclared_move.v  changes_good.txt          1 FAULT undeclared-move"
  "missing_move     eco_missing_move.v     changes_good.txt          1 FAULT missing-move"
  "spare_output     eco_spare_output.v     changes_spare_output.txt  1 FAULT spare-output"
  "not_a_spare      eco_not_spare.v        changes_not_spare.txt     1 FAULT not-a-spare"
  "port_added       eco_port_added.v       changes_good.txt          1 FAULT port-added"
  "renamed_net      eco_renamed_net.v      changes_good.txt          1 net renamed"
  "garbled_netlist  eco_garbled.v          changes_good.txt          2 ERROR"
  "empty_netlist    eco_empty.v            changes_good.txt          2 no module found"
  "garbled_changes  eco_good.v             changes_garbled.txt       2 expected INSTANCE/PIN"
  "missing_file     eco_absent.v           changes_good.txt          2 cannot read"
)

misses=0
for entry in "${cases[@]}"; do
  read -r name eco changes expected_exit expected_text <<< "$entry"

  status=0
  python3 "$script" "$here/base.v" "$here/$eco" \
    --changes "$here/$changes" --spares "$here/spares_good.txt" \
    --out "$scratch/$name.txt" > "$scratch/$name.log" 2>&1 || status=$?

  if [[ $status -eq $expected_exit ]] && grep -qF -- "$expected_text" "$scratch/$name.log"; then
    echo "$name PASS"
  else
    echo "$name FAIL (exit $status, expected $expected_exit with '$expected_text')"
    sed 's/^/    /' "$scratch/$name.log"
    misses=$((misses + 1))
  fi
done

if [[ $misses -ne 0 ]]; then
  echo "$misses cases missed"
  exit 1
fi
