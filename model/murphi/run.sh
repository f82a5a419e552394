#!/bin/sh
# Check the Murphi models of the bank. Needs rumur (Debian package rumur) and a C compiler.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${MODEL_OUT:-$repo/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$out" || exit 1

status=0
for model in rcu_messages rcu_messages_max rcu_bank_pipe; do
    log=$out/$model.log

    if ! rumur --deadlock-detection stuttering --threads "$threads" \
            --output "$out/$model.c" "$here/$model.m" > "$out/$model.rumur.log" 2>&1; then
        echo "$model: translation failed, see $out/$model.rumur.log"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread 2> "$out/$model.cc.log"; then
        echo "$model: compilation failed, see $out/$model.cc.log"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$model" > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

    if [ "$code" -eq 124 ]; then
        echo "$model: did not finish within $limit s"
        status=1
    elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "$model: FAIL after $seconds s, see $log"
        grep -A 2 'error trace for' "$log" | sed -n 3p
        grep 'not hit' "$log"
        status=1
    else
        echo "$model: pass in $seconds s, $states"
    fi
done

exit $status
