#!/bin/sh
# usage: stamp.sh STAMP [NAME=VALUE ...] -- FILE ...
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
# a file of its own per process, since two makes may check one stamp at once
next="$stamp.next.$$"
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    echo "$1"
    shift
  done
  shift
  md5sum "$@"
} > "$next"
if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
