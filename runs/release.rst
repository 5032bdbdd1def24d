Release runs
============

``signoff run signoff/ibw_bank.toml --release -j 6`` on the layouts of run
C4 (checkout at 38a8cad, output kept apart from the sign-off folder) ended
SIGNOFF FAIL with 28 checks passed and one failed::

    FAIL  mutants      1 of 2 items passed, 705 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 7 (all): rtl/ibw_bank.sv:153: wr_map_valid_e0 stuck at 1 in 'write_hit & wr_map_valid_e0', in the logic of map_write_hit
            note: survivor 8 (all): rtl/ibw_secded_dec.sv:25: g_read_decode[3].u_decode.syndrome[4] inverted in 'syndrome == COLUMN', in the logic of g_read_decode[3].u_decode.error
            note: survivor 9 (all): rtl/ibw_secded_dec.sv:25: g_read_decode[1].u_decode.error[14] stuck at 0
            note: survivor 13 (all): rtl/ibw_bank.sv:113: fw_members_e0[3] stuck at 0
            note: survivor 19 (all): rtl/ibw_secded_dec.sv:25: g_read_decode[2].u_decode.syndrome[3] inverted in 'syndrome == COLUMN', in the logic of g_read_decode[2].u_decode.error

At a release only the design's own bench counts, which for the partition
is the top-level testbench with the partition in place. The
partition-level bench, an extra bench, brings the count to 28 of 30 in the
sign-off run. Mutants 8, 9 and 19 change a partition's read correction,
which the read unit's second decode hides from the top's ports
(specification, Read path); 7 and 13 touch the parity map entry, whose
member field the partition never reads back.

``signoff run signoff/ibw_top.toml --release -j 8`` on the same layouts
(checkout at 38a8cad, output kept apart) ended SIGNOFF PASS with 30 checks
passed, the mutation bar at 28 of 30 and 20 of 20 by the top's own bench.
Its levels check read the partition's sign-off run, which passed; the
partition's release run did not.

To release, the partition needs a bench of its own that counts at a
release: the partition-level bench as the partition's design bench, with
a workload run for its power, or top-level runs that make a partition's
correction visible at the ports.
