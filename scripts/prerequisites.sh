#!/bin/sh
# Checks, before a long run starts, that what a make target uses is installed, and installs the Debian
# packages among it that are missing: prerequisites.sh ITEM...
#   NAME          a command, which must be on PATH
#   NAME=PACKAGE  a command that the Debian package PACKAGE installs
#   python:MODULE a module that python3 must import
# Packages are installed with apt-get when the user is root or may run sudo without a password, and
# PREREQUISITES_INSTALL is not 0. The script exits 1, naming each item, when anything is still missing.
set -u

install=${PREREQUISITES_INSTALL:-1}
packages=""
for item in "$@"; do
  case $item in
    python:*) ;;
    *=*) command -v "${item%%=*}" >/dev/null 2>&1 || packages="$packages ${item#*=}" ;;
  esac
done

if [ -n "$packages" ] && [ "$install" != 0 ] && command -v apt-get >/dev/null 2>&1; then
  if [ "$(id -u)" = 0 ]; then
    run=""
  elif command -v sudo >/dev/null 2>&1 && sudo -n true 2>/dev/null; then
    run="sudo -n"
  else
    run=none
  fi
  if [ "$run" != none ]; then
    echo "prerequisites: installing Debian packages:$packages"
    # A package list that is out of date or absent is refreshed once, and the install tried again
    # shellcheck disable=SC2086
    $run env DEBIAN_FRONTEND=noninteractive apt-get install -y -q --no-install-recommends $packages \
      || { $run env DEBIAN_FRONTEND=noninteractive apt-get update -q \
           && $run env DEBIAN_FRONTEND=noninteractive apt-get install -y -q --no-install-recommends $packages; } \
      || echo "prerequisites: apt-get could not install:$packages"
  fi
fi

missing=0
for item in "$@"; do
  case $item in
    python:*)
      module=${item#python:}
      if ! python3 -c "import $module" >/dev/null 2>&1; then
        echo "prerequisites: missing Python module $module (python3 -c 'import $module' failed)"
        missing=1
      fi ;;
    *=*)
      name=${item%%=*}
      if ! command -v "$name" >/dev/null 2>&1; then
        echo "prerequisites: missing command $name (Debian package ${item#*=}: apt-get install ${item#*=})"
        missing=1
      fi ;;
    *)
      if ! command -v "$item" >/dev/null 2>&1; then
        echo "prerequisites: missing command $item"
        missing=1
      fi ;;
  esac
done
if [ "$missing" -ne 0 ]; then
  echo "prerequisites: FAILED, see README.md, Building and signing off"
  exit 1
fi
echo "prerequisites: all $# present"
