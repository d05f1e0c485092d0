#!/usr/bin/env bash
# ============================================================================
# prerequisites.sh : programs that the flow and its checks run
# ============================================================================
# Usage: tools/prerequisites.sh [PROGRAM...]
#
# Looks up every PROGRAM on PATH, or, with none given, every program that
# ``make signoff`` runs. A missing program that a Debian package provides
# is installed with apt-get when the caller is root and apt-get is there.
# Exits 1, naming each program still missing, where any is.
set -uo pipefail

# PROGRAM:PACKAGE, with the Debian package that provides the program, or -
# where none does and the machine must have it on PATH.
programs=(
  signoff:-     gatesyn:-     laypnr:-       poppy:-
  openroad:-    sta:-         klayout:-      verilator:-
  rumur:rumur   cc:gcc        python3:python3 tclsh:tcl
  taskset:util-linux          timeout:coreutils git:git
)
declare -A package
all=()
for entry in "${programs[@]}"; do
  package[${entry%%:*}]=${entry#*:}
  all+=("${entry%%:*}")
done

wanted=("$@")
[ ${#wanted[@]} -eq 0 ] && wanted=("${all[@]}")

missing=()
installable=()
for program in "${wanted[@]}"; do
  command -v "$program" > /dev/null && continue
  missing+=("$program")
  provider=${package[$program]:--}
  [ "$provider" != - ] && installable+=("$provider")
done

if [ ${#installable[@]} -gt 0 ]; then
  if [ "$(id -u)" -eq 0 ] && command -v apt-get > /dev/null; then
    echo "prerequisites: installing the Debian packages ${installable[*]}"
    export DEBIAN_FRONTEND=noninteractive
    apt-get install -y -qq "${installable[@]}" > /dev/null 2>&1 ||
      { apt-get update -qq && apt-get install -y -qq "${installable[@]}" > /dev/null; } ||
      echo "prerequisites: apt-get could not install ${installable[*]}"
  else
    echo "prerequisites: not root or no apt-get, so ${installable[*]} is not installed"
  fi
  still=()
  for program in "${missing[@]}"; do
    command -v "$program" > /dev/null || still+=("$program")
  done
  missing=("${still[@]}")
fi

if [ ${#missing[@]} -gt 0 ]; then
  for program in "${missing[@]}"; do
    provider=${package[$program]:--}
    if [ "$provider" = - ]; then
      echo "FAIL prerequisites: $program is not on PATH"
    else
      echo "FAIL prerequisites: $program is not on PATH (Debian package $provider)"
    fi
  done
  exit 1
fi
echo "prerequisites: found ${wanted[*]}"
