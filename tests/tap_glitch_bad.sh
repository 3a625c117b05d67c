#!/bin/sh
# The TAP reset proof must fail on gc_tap gates that let two inputs cross at a tck edge:
# tests/tap_glitch_bad.sh COPY WORK, where COPY holds a copy of rtl/, models/ and tb/
set -u
copy=$1
mkdir -p "$2"
work=$(cd "$2" && pwd)
rm -rf "${work:?}"/*
status=0

expect_failure() {
  name=$1
  label=$2
  mkdir -p "$work/$name"
  cp -r "$copy/rtl" "$copy/models" "$copy/tb" "$work/$name/"
  if ! patch -s -p1 -d "$work/$name" -i "$PWD/tests/cases/tap_glitch_$name.patch"; then
    echo "tap glitch test: tests/cases/tap_glitch_$name.patch does not apply"
    status=1
    return
  fi
  (cd "$work/$name/tb/formal" && sby -f --prefix "$work/$name/run" gc_tap_glitch.sby prove) > "$work/$name.log" 2>&1
  if grep -q "^PASS" "$work/$name/run_prove/status" 2> /dev/null; then
    echo "tap glitch test: $name passed"
    status=1
  elif ! grep -q "failed assertion gc_tap_glitch\.$label " "$work/$name.log"; then
    echo "tap glitch test: $name failed for another reason:"
    tail -5 "$work/$name.log"
    status=1
  else
    echo "tap glitch test: $name failed, as it must: $(grep -m1 -o "failed assertion gc_tap_glitch\.$label .*" "$work/$name.log")"
  fi
}

expect_failure select select_glitch
expect_failure tdo tdo_glitch
exit $status
