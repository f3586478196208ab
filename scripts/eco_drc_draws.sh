#!/bin/bash
# Usage: eco_drc_draws.sh CONFIG ECO_DIR OUT JOBS "SEEDS" "EARLIER" FOLDER...
# EARLIER names folders of draws made before, in another build: a draw of one of the SEEDS is taken from them, and
# not drawn again, only where sign-off's drc passed on this fix's GDS (its SHA-256), or on a GDS that the other
# build still holds, with the SHA-256 that the run read, and that differs from this one only in the dates that the
# GDS writer puts into the library's and each cell's header.
config=$1
eco=$2
out=$3
jobs=$4
seeds=$5
earlier=$6
shift 6
folders="$*"
record=${out}_drc_windows.txt
windows="$eco/final/pnc.def $eco/final/eco.txt"

# EARLIER DRAWS OF THIS GDS
for draw in $earlier; do
    case " $folders " in *"_drc_seed${draw##*_drc_seed} "*) continue ;; esac
    if python3 scripts/drc_windows.py judged $draw $eco/final/pnc.gds; then
        folders="$folders $draw"
    fi
done

# WINDOWS OF THE FIX
python3 scripts/drc_windows.py nets $windows $eco/final/pnc.gds $folders > $record 2>&1
status=$?
total=$(sed -n "s/.* of the die's \([0-9]*\) windows.*/\1/p" $record | head -n 1)

# FURTHER DRAWS
# A draw is stopped once its windows are cut if it holds none of the windows still undrawn, since its deck runs
# would judge nothing new. Only draws that ran to the end count.
for seed in $seeds; do
    [ $status -eq 1 ] || break
    run=${out}_drc_seed$seed
    case " $folders " in *"_drc_seed$seed "*) continue ;; esac
    echo "signoff run $config -D eco=$eco --only drc --seed $seed -j $jobs --out $run"
    setsid signoff run $config -D eco=$eco --only drc --seed $seed -j $jobs --out $run > $run.log 2>&1 &
    draw=$!
    stopped=0
    while kill -0 $draw 2> /dev/null; do
        if compgen -G "$run/drc/window*.log" > /dev/null; then
            if ! python3 scripts/drc_windows.py gain $windows $total $run $folders; then
                kill -- -$draw
                stopped=1
            fi
            break
        fi
        sleep 10
    done
    wait $draw
    if [ $stopped -eq 1 ]; then
        echo "seed $seed: stopped, its draw holds no undrawn window" | tee -a $run.log
        continue
    fi
    tail -n 1 $run.log
    folders="$folders $run"
    python3 scripts/drc_windows.py nets $windows $eco/final/pnc.gds $folders > $record 2>&1
    status=$?
done

grep -E '^(CHECK|FAULT)|NOT DRAWN' $record
echo "windows: $record"
exit $status
