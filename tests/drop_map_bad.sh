#!/bin/sh
# The drop map must fail on a VDD voltage file that is missing, empty or without rows, and on a run that did not
# read the DEF.
# Usage: drop_map_bad.sh SIGNOFF_OUT WORK DROP_MAP_OPTIONS...
set -e
run=$(realpath "$1")
work=$2
shift 2
python=${PYTHON_EXE:-python3}
status=0

[ -s "$run/ir/VDD.voltage.csv" ] || { echo "drop map test: $run/ir/VDD.voltage.csv is needed to build the cases"; exit 1; }

# Each case is a copy of the run's folder, linked file by file, with its own VDD voltages
for name in missing empty header nodef; do
    rm -rf "$work/$name"
    mkdir -p "$work/$name/ir"
    [ $name = nodef ] || ln -s "$run/report.json" "$work/$name/report.json"
    ln -s "$run/power" "$work/$name/power"
    for file in "$run"/ir/*; do
        [ "$(basename "$file")" = VDD.voltage.csv ] && [ $name != nodef ] || ln -s "$file" "$work/$name/ir/"
    done
done
"$python" -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["inputs"] = {name: digest for name, digest in report["inputs"].items() if not name.endswith(".def")}
json.dump(report, open(sys.argv[2], "w"))' "$run/report.json" "$work/nodef/report.json"
: > "$work/empty/ir/VDD.voltage.csv"
head -1 "$run/ir/VDD.voltage.csv" > "$work/header/ir/VDD.voltage.csv"

for item in "missing:VDD.voltage.csv is missing" "empty:VDD.voltage.csv is empty" "header:VDD.voltage.csv has no voltages" \
            "nodef:the run read no DEF"; do
    name=${item%%:*}
    message=${item#*:}
    if "$python" scripts/drop_map.py "$work/$name" "$@" --out "$work/$name/maps" > "$work/$name.log" 2>&1; then
        echo "drop map test: the $name case passed, but must fail"
        status=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "drop map test: the $name case failed for another reason"
        tail -3 "$work/$name.log"
        status=1
    else
        echo "drop map test: the $name case fails as it must ($(tail -1 "$work/$name.log"))"
    fi
done
exit $status
