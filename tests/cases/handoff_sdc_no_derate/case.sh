# the written file without its derates
grep -v '^set_timing_derate' $IN > $OUT
