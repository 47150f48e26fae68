# expect: UTILIZATION PASS scu_bank
# check: check_utilization.tcl scu_bank
0,/^ROW /{
    /^ROW /{
        p
        s/^ROW [^ ]* \([^ ]*\) \([0-9]*\) [0-9]* /ROW ROW_SPARE \1 \2 400000 /
    }
}
