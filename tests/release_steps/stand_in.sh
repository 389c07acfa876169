#!/bin/sh
# Stand-in for a release step in signoff-steps-test
case $1 in
    signoff-full)
        sleep 6
        echo "SIGNOFF FAIL stand-in"
        exit 1 ;;
    signoff-1062 | idle-power-run | shift-ir-run)
        sleep 1 ;;
    # Two children of 300 MB each: the peak must be their sum, not the larger one
    scan-capture)
        python3 -c 'import time; block = b"x" * (300 << 20); time.sleep(2.5)' &
        python3 -c 'import time; block = b"x" * (300 << 20); time.sleep(2.5)' &
        wait ;;
    *)
        sleep 0.1 ;;
esac
echo "$1: stand-in done"
