# level: top
# database: build/havelock_dcs/results/no_such.odb
# expect: FAIL  cannot run: cannot read
