#!/bin/sh
# The digest check must fail on a DEF with one line changed, on a missing DEF and on a bad record.
def=$1
record=$2
work=$3
mkdir -p "$work"
status=0

sed '1s/$/ /' "$def" > "$work/changed.def"
if python3 scripts/same_digest.py "$work/changed.def" "$record" > "$work/changed.log" 2>&1; then
    echo "digest test: a changed DEF passed"
    status=1
fi
if python3 scripts/same_digest.py "$work/missing.def" "$record" > "$work/missing.log" 2>&1; then
    echo "digest test: a missing DEF passed"
    status=1
fi
echo "not a digest" > "$work/bad.md5"
if python3 scripts/same_digest.py "$def" "$work/bad.md5" > "$work/record.log" 2>&1; then
    echo "digest test: a bad record passed"
    status=1
fi
python3 scripts/same_digest.py "$def" "$record" > "$work/good.log" 2>&1 || { echo "digest test: the good DEF failed"; status=1; }
[ $status -eq 0 ] && echo "digest test: changed, missing and bad record fail, the base passes"
exit $status
