# Planted-fault patch from one sed edit, sourced by the fault generators

# write_fault_patch RELEASE SOURCE NAME WHAT SED-SCRIPT: write
# tests/cases/RELEASE_fault_NAME.patch; the edit must change the file
write_fault_patch() {
  local release=$1 source_file=$2 name=$3 what=$4 script=$5
  local out=tests/cases/${release}_fault_${name}.patch edited
  edited=$(mktemp)
  cp "$source_file" "$edited"
  sed -i "$script" "$edited"
  if cmp -s "$source_file" "$edited"; then
    rm -f "$edited"
    echo "${release}_faults: $name changes nothing"
    exit 1
  fi
  {
    echo "deliberate test bug: $what"
    echo
    diff -u --label "a/$source_file" --label "b/$source_file" "$source_file" "$edited" || true
  } > "$out"
  rm -f "$edited"
  echo "wrote $out"
}
