Top sign-off
============

The first whole sign-off run of the top (S2) passed 23 checks, among them
slack at both corners in both modes (setup +8.8 ps, hold +9.8 ps), clocks,
electrical, routing, LVS, equivalence, mutants (26 of 30) and the goals
(1000 written and read beats a kcycle, latency 9 and 9). It failed six.

Gate simulation failed all 24 runs from random and all-ones starts::

    %Error: ibw_bank.sv:605: Assertion failed in ibw_tb.dut.u_u_bank1:
    ibw_bank: two memory operations in one cycle

Before the first reset reaches a partition, its command registers hold
whatever the start state gives, and the collision assertions judged them.
A reset signature now arms the assertions (commit f14d272); synthesis drops
it with them. Crossings failed because the core reset's entry named the
synchronizer instance rather than its output net, ``core_rst``. After both
fixes a run of ``--only crossings,gatesim`` passed both.

Power and IR could not run: the locked limits give ``macro_mw`` for the four
SRAMs, which at the top sit inside the hardened partition, and the command
requires each to be a macro of the top's layout. The partition's own run
measures them (34.58 mW of SRAM, 0.22% drop).

DRC found 4,459 M4.W.3 markers spread over the top's routing and five
V0.M1.AUX.3 markers; the partition's routing has one of the second kind and
none of the first. Levels failed because the partition's run is not a PASS.
These stay open in ``signoff/pending``.
