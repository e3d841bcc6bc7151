#!/usr/bin/env bash
# Names every command, interpreter, Python module and kit file that make signoff needs and cannot find
set -u
cd "$(dirname "$0")/../.."

missing=0
report() {
  echo "prerequisites: missing $1"
  missing=$((missing + 1))
}

# the machine's tools
installed=$(tools/installed.sh 2>&1)
installed_status=$?
while IFS= read -r line; do
  case $line in
    '') ;;
    'tools: '*' is not installed') name=${line#tools: }; report "command ${name% is not installed}, which comes with the machine" ;;
    *) report "a readable answer from tools/installed.sh, which printed: $line" ;;
  esac
done <<< "$installed"
if [ "$installed_status" != 0 ] && ! grep -q 'is not installed' <<< "$installed"; then
  report "a working tools/installed.sh (exit $installed_status)"
fi

# other commands of the recipes, Verilator's builds and the sign-off command
for entry in ${PREREQUISITE_COMMANDS:?}; do
  name=${entry%%=*}
  package=${entry#*=}
  command -v "$name" > /dev/null && continue
  if [ "$package" = machine ]; then
    report "command $name, which comes with the machine"
  else
    report "command $name, from Debian's $package"
  fi
done

# Python modules, each interpreter tried as its recipes call it
module_source() {
  local interpreter=$2 top=${1%%.*}
  case $interpreter in
    klayout) echo "which KLayout's own Python provides" ;;
    /usr/bin/* | /bin/*)
      case $top in
        numpy | scipy) echo "from Debian's python3-$top" ;;
        klayout | pya) echo "from pip install klayout" ;;
        *) echo "from Debian's python3 (standard library)" ;;
      esac ;;
    *)
      case $top in
        numpy | scipy | klayout) echo "from pip install $top in that interpreter" ;;
        pya) echo "from pip install klayout in that interpreter" ;;
        *) echo "from the interpreter's own standard library" ;;
      esac ;;
  esac
}

# $1 label, $2 interpreter as the recipes name it, $3 modules; the probe runs under a time limit
probe() {
  local label=$1 interpreter=$2 modules=$3 output status where
  if [ "$interpreter" = klayout ]; then
    command -v klayout > /dev/null || return 0
    output=$(timeout 60 klayout -zz -r scripts/prerequisites/modules.py -rd modules="$modules" 2>&1)
  else
    if ! where=$(command -v "$interpreter"); then
      report "$label ($interpreter), the interpreter itself"
      return 0
    fi
    output=$(timeout 60 "$interpreter" scripts/prerequisites/modules.py $modules 2>&1)
  fi
  status=$?
  if [ "$status" = 124 ]; then
    report "an answer from $label ($interpreter) within 60 s"
    return 0
  fi
  if [ "$status" != 0 ] || ! grep -qx "modules: $(wc -w <<< "$modules") tried" <<< "$output"; then
    report "a working $label ($interpreter, exit $status): $(tail -1 <<< "$output")"
    return 0
  fi
  while read -r word module rest; do
    [ "$word" = missing ] || continue
    module=${module%:}
    report "Python module $module in $label ($interpreter), $(module_source "$module" "${where:-klayout}")"
  done <<< "$output"
}

probe "python3 on the PATH" python3 "${PATH_MODULES:?}"
probe "IR_PYTHON" "${IR_PYTHON:?}" "${IR_MODULES:?}"
probe "KLayout's Python" klayout "${GDS_MODULES:?}"

# The sign-off command loads every check module, NumPy and KLayout's included, before it answers.
if command -v signoff > /dev/null; then
  output=$(timeout 60 signoff --version 2>&1)
  status=$?
  module=$(sed -n "s/.*No module named '\([^']*\)'.*/\1/p" <<< "$output" | tail -1)
  if [ -n "$module" ]; then
    report "Python module $module in the sign-off command's own Python, which comes with the machine"
  elif [ "$status" != 0 ] || ! grep -q '^signoff [0-9]' <<< "$output"; then
    report "a working sign-off command (exit $status): $(tail -1 <<< "$output")"
  fi
fi

# ASAP7 platform
if [ -z "${FLOW_HOME:-}" ]; then
  report "FLOW_HOME, the flow folder of OpenROAD-flow-scripts that holds platforms/asap7"
elif [ ! -d "${PLATFORM_DIR:?}" ]; then
  report "the ASAP7 platform, since FLOW_HOME ($FLOW_HOME) has no platforms/asap7"
else
  for file in ${KIT_FILES:?}; do
    [ -f "$file" ] || report "kit file $file, from the ASAP7 platform of OpenROAD-flow-scripts"
  done
  for gap in ${LIBERTY_GAPS:-}; do
    report "part of the kit's ${gap%/*} Liberty at ${gap#*/} in $PLATFORM_DIR/lib/NLDM"
  done
fi

if [ "$missing" != 0 ]; then
  echo "prerequisites: FAIL, $missing missing, so nothing was built"
  exit 1
fi
echo "prerequisites: passed, $(wc -w <<< "$PREREQUISITE_COMMANDS") commands, the machine's tools, 3 interpreters," \
  "the sign-off command and $(wc -w <<< "$KIT_FILES") kit files"
