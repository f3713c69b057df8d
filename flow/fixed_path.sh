#!/bin/bash
# ==============================================================================
# fixed_path.sh   Runs a flow tool at one fixed path and environment
# ==============================================================================
# Usage: fixed_path.sh COMMAND [ARGUMENT ...], from make, with PROJECT_DIR set.
#
# The detailed router's later routes follow the heap's layout, and so every
# path string that the tools hold: three builds of one commit in folders with
# paths of different length gave three layouts (runs/repeatability.rst). The
# command therefore runs in a mount namespace of its own, where the checkout
# and the build folder are bound at fixed paths, from a fixed working folder,
# with only the variables of flow/stage_variables.txt, whose paths are
# rewritten to the fixed ones.
set -euo pipefail

root=/tmp/eclogite-ovl
project=${PROJECT_DIR:?PROJECT_DIR is not set}
build=$(readlink -f "$project/build")
[ -d "$build" ] || { echo "fixed_path.sh: no build folder at $project/build" >&2; exit 1; }
command -v unshare >/dev/null || { echo "fixed_path.sh: unshare is missing" >&2; exit 1; }

# Fixed paths
fixed() {
  local value=$1
  value=${value//$project\/build\//$root/build/}
  value=${value//$build\//$root/build/}
  value=${value//$project\//$root/project/}
  printf '%s' "$value"
}

# Environment
variables=("PATH=/usr/local/bin:/usr/bin:/bin" "HOME=$root/home" "TMPDIR=/tmp" "LANG=C"
           "QT_QPA_PLATFORM=offscreen")
for tool in openroad klayout; do
  place=$(dirname "$(command -v $tool)")
  case ":/usr/local/bin:/usr/bin:/bin:" in *":$place:"*) ;; *) variables[0]+=":$place";; esac
done
while read -r name; do
  [[ -z $name || $name == \#* ]] && continue
  if [[ -v $name ]]; then
    variables+=("$name=$(fixed "${!name}")")
  fi
done < "$project/flow/stage_variables.txt"
for entry in "${variables[@]}"; do
  case $entry in
    *"$project"*|*"$build"*) echo "fixed_path.sh: ${entry%%=*} still holds the checkout's path" >&2; exit 1;;
  esac
done

arguments=()
for argument in "$@"; do
  arguments+=("$(fixed "$argument")")
done

mkdir -p "$root/project" "$root/build" "$root/home"
if [ "$(id -u)" -eq 0 ]; then share=(unshare -m --propagation private); else share=(unshare -r -m); fi
exec "${share[@]}" /bin/bash -c '
  set -e
  mount --bind "$1" "$3/project"
  mount --bind "$2" "$3/build"
  cd "$3/build"
  shift 3
  exec "$@"' fixed_path "$project" "$build" "$root" env -i "${variables[@]}" "${arguments[@]}"
