top-function-1: testbench, coverage and mutants
===============================================

``signoff run signoff/rlog_top.toml --only lock,design,bench,mutants,coverage -j 8`` at commit ``a4401ef``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 97 s
    FAIL  mutants      0 of 2 items passed, 939 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
            fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
    figures: bench_write_lines_per_cycle=1.9991

All twelve runs of the bench pass after two bench faults were fixed: the replay consumer held ``rp_ready`` low for as
long as a beat waited, so replay deadlocked whenever it refused a beat, and two Murphi cases sent their hints before
the writes could reach the port. The survivors sit in the old-line buffer's age and claim logic, the media port's
credit arithmetic, a clock gate's clock, the core reset synchronizer's first stage, the packer's done flags, the
allocator's report cap and the staging buffer's close rule. Each gets a better test.
