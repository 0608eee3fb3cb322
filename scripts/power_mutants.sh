#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# power_mutants.sh: power intent checks against two mutated copies
# ----------------------------------------------------------------------------

# Usage: power_mutants.sh OUT_DIR CELL_MODELS SIMULATOR_COMMAND...
# The command ends with the option that names the top module. POWER_CHECKS
# names another checks file, to see the script fail without the checks.
set -u
out=$1
cells=$2
shift 2
simulator=("$@")
checks=${POWER_CHECKS:-tb/power_checks.sv}
mkdir -p "$out"
failed=0

# One workload run of the top testbench with the power intent checks, on the
# RTL under the given folder
run_workload() {
  local rtl=$1 log=$2
  "${simulator[@]}" tb_top "$rtl"/hge_pkg.sv "$rtl"/lib/*.sv "$rtl"/macros/*.sv "$rtl"/part/*.sv \
    "$rtl"/top/*.sv tb/models/ICGx2_ASAP7_75t_R.sv "$cells" model/hge_model_pkg.sv tb/tb_top.sv \
    "$checks" +test=workload +seed=1 > "$log" 2>&1
}

# A copy of the RTL with one line replaced; the line must be found once.
mutate() {
  local name=$1 file=$2 old=$3 new=$4
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r rtl "$out/$name/rtl"
  if [ "$(grep -cF -- "$old" "$out/$name/rtl/$file")" != 1 ]; then
    echo "POWER MUTANTS ERROR: line of mutant $name not found once in $file"
    exit 2
  fi
  python3 - "$out/$name/rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
}

# The checks must pass on the design as it stands.
if run_workload rtl "$out/design.log" && grep -q "^BENCH PASS" "$out/design.log"; then
  echo "POWER MUTANTS design passes"
else
  echo "POWER MUTANTS FAIL: the design fails the power intent checks ($out/design.log)"
  failed=1
fi

# Each mutant must end in the check's own error. The mutation reaches every
# instance of the module here, where the sign-off check's mutant changes one.
check_mutant() {
  local name=$1 says=$2
  if run_workload "$out/$name/rtl" "$out/$name.log"; then
    echo "POWER MUTANTS FAIL: mutant $name passes the workload ($out/$name.log)"
    failed=1
  elif grep -qF -- "$says" "$out/$name.log"; then
    echo "POWER MUTANTS mutant $name caught: $says"
  else
    echo "POWER MUTANTS FAIL: mutant $name failed without the expected check ($out/$name.log)"
    failed=1
  fi
}

mutate 98 part/part_bank.sv "assign macro_read      = address_valid || pass_read;" \
  "assign macro_read      = address_valid || 1'b1;"
check_mutant 98 "macro read enable high with no product and no pass read"

mutate 99 part/hge_part.sv ".en      (pass_on || table_write || !reset_n)," ".en      (1'b1),"
check_mutant 99 "pass clock running during a splat"

if [ "$failed" != 0 ]; then
  exit 1
fi
echo "POWER MUTANTS PASS"
