Protocol models
===============

Two Murphi models check the stripe protocol of the buffer. ``model/stripe.m`` follows the messages between the allocator, the
partitions, the egress and the ``FAILED_BANK`` register. ``model/acc_pipe.m``
follows one partition's parity accumulator cycle by cycle, with the top's
arbitration of its read port and of the flush write. Both are kept at the
smallest size at which requests collide, and both run with ``make model``.

Running the models
------------------

You need the ``rumur`` package (``apt-get install rumur``). ``make model``
generates each verifier's C source under ``build/model/``, compiles it with
``-O2 -mcx16``, runs it on four threads and fails on a counterexample, a
deadlock, a crash or a run longer than five minutes. The log of each run is
kept beside its verifier. The models are not run in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
   * - ``stripe.m``
     - 3 banks, 2 rows, 2 subports, ``OPEN_STRIPES`` 1 (3 contexts, 1 slot a
       bank), pages of 1 or 2 words, 1-bit data
     - 5,645,994
     - 190 s
   * - ``acc_pipe.m``
     - one bank, 2 slots of 2 words, 1-bit data
     - 10,379,269
     - 159 s

Run times were measured on four threads of a shared machine. Idle fields are
undefined, so that states that differ only in dead values are merged.

Message model
-------------

The model holds the row table, the stripe contexts, each subport's previous
parity bank, the accumulator slots of each bank, each bank's memory, stripe
map, flush register and flush sequencer, and the ``FAILED_BANK`` state. A
reference copy of every page's data and of each row's expected parity is
kept beside them and is never read by the protocol.

Normal operation is modelled as follows:

* A page starts on its subport's open stripe, or opens a stripe on any free
  row and context. Its parity bank is one whose lowest free slot is lowest,
  the first such after the subport's previous parity bank. When fewer than
  two contexts would stay free, another open stripe is closed.
* Each beat is one grant of a data write and its accumulator update. The
  first beat of a stripe to reach a word writes without XOR. The page is
  reported with its last beat.
* A stripe closes when its last data bank has been used (at that page's
  end), on its idle timer (at any time without a page in progress), to keep
  two contexts free, and when ``FAILED_BANK`` acts.
* Each parity bank flushes one stripe at a time. The reads and writes before
  the last word, and the last read, are one step, which frees the context
  and the slot. The last write, with the parity map entry, is a second step.
  The row is freed there, or at the last release.
* The egress reads, reads and releases, or releases any reported page. A
  read is rebuilt when the mark has taken effect and the page is in the
  failed bank.

A command is applied to the partition when it is granted. This is exact for
the protocol, because every command reaches the partitions on one bus at one
latency, so the partitions see them in grant order. A message that its
receiver does not expect stops the run, for example an update of a free slot,
a non-first update of a word never started, a flush write from an empty flush
register, or a data write to a row that is not open.

.. list-table:: Properties of ``stripe.m``
   :header-rows: 1

   * - Kind
     - Checked
   * - ownership
     - A row, and an accumulator slot, is held by one stripe. A row is never
       reopened while one of its pages is live, its parity is unwritten or a
       flush of it is active. A slot is never reopened before its last flush
       read. No flush write lands on a live page.
   * - data
     - A normal read returns the page's data. A rebuilt read after the mark
       has taken effect returns the page's data. Every flushed word is the
       XOR of its stripe's beats. A free row's words, maps and slots are
       undefined, so a read that uses one of them fails.
   * - order
     - A page is reported only after its last beat and its map entry are
       written. ``FAILED_BANK`` takes effect and is acknowledged only after
       the parity of every page in the failed bank has been written. No page
       goes to the failed bank after the frame has acted.
   * - deadlock
     - No state lacks a step that changes it. Every row that the mark waits
       for is being flushed, every flushing row has a context or a flush
       behind it, and the live count of a row equals its live pages, so every
       wait ends.

Data is one marked word: a beat may write 1 only while no stored word holds
1. Reads and parity are XORs whose terms do not depend on the data, so a
wrong term shows in the run that marks that term. With free 1-bit data the
model did not finish in five minutes (over 14 million states).

Pipeline model
--------------

The model steps one clock edge at a time. At each edge the top may grant the
accumulator's read port to one update or one flush read, may grant a flush
write, and may close an open stripe. Any grant may also lose the cycle. This
covers every order of the bank scheduler, including reads of the bank and
rebuilt reads that hold writes and flushes.

The partition follows the partition timing table of the specification:

.. list-table::
   :header-rows: 1

   * - Edge
     - Update
     - Flush read
     - Flush write
   * - E0
     - command registered
     - command registered
     - command registered
   * - E0 + 1
     - file read (old contents if written at this edge)
     - file read
     - memory write from the flush register
   * - E0 + 2
     - new value registered: bypassed read XOR data, or data on a first beat
     - flush register loaded: bypassed read, or zero for a word never reached
     -
   * - E0 + 3
     - file write of the new value, which is also kept for one cycle
     -
     -

The bypass serves both the update and the flush read. It takes the new-value
register when that holds the same entry (commanded one cycle before), or else
the value written at this edge (commanded two cycles before), or else the
file. The top grants a flush write two or more cycles after its flush read,
and the next flush read no earlier than that flush write. It frees the slot
when the last flush read is granted. The model checks that every flushed word
equals the XOR of the updates that its stripe made to that word, and that no
update or flush read uses an entry that was never written.

Findings
--------

The pipeline as specified holds. The model fails when any of its rules is
weakened, which shows each rule is needed:

.. list-table::
   :header-rows: 1

   * - Change
     - Counterexample
   * - one bypass register instead of two
     - A stripe closes on its first beat and its flush read follows two
       cycles after that beat's update, so the file has not been written.
   * - older bypass value taken first
     - One word is updated on three consecutive cycles, and the third update
       takes the first one's value.
   * - flush write one cycle after its flush read
     - The memory is written from the flush register before it is loaded.

The message model found two faults in the rules for ``FAILED_BANK``. Both are
fixed in the model:

.. list-table::
   :header-rows: 1

   * - Rule as written
     - Counterexample
     - Fix
   * - The mark waits for the stripes open when the frame acts.
     - A one-page stripe closes on its idle timer and is still flushing. The
       frame names that page's bank, finds no open stripe and takes effect at
       once. A rebuilt read then XORs a parity word that has not been
       written.
     - The mark waits for every stripe that is open or flushing when the
       frame acts.
   * - The frame closes every open stripe when it acts.
     - A page has started but its beat is still waiting for its bank when the
       frame acts. Its stripe is closed under it, and its beat is written to
       a row that is no longer open, with an update that can reach the slot
       after the flush has read it. If the frame names the page's bank, the
       page lands in the failed bank.
     - The frame acts only when the write path is idle (``alloc_idle``).

The model also confirms the fixes already in the specification. It fails at
once if a row is freed at its last flush read rather than its last flush
write, if a context and slot are freed at the close, or if the failing bank
stays open to new stripes until the mark takes effect while traffic goes on.
With the bank excluded when the frame acts, traffic may go on during the wait
without harm (5,841,054 states). The specification holds the stream after a
control frame anyway, so the hold is simple rather than needed.

Decisions
---------

The specification did not settle the following points. The models take them
as stated here.

#. ``FAILED_BANK`` takes effect after every stripe that was open or flushing
   when the frame acted has written its parity page.
#. A ``FAILED_BANK`` frame acts only when ``alloc_idle`` is high, so it never
   closes a stripe with a page in progress.
#. A stripe whose last data bank has been taken closes at the end of that
   page, not when the bank is chosen.
#. The parity bank search never returns the subport's previous parity bank.
   When no other bank is eligible, the new stripe waits. At full size this
   cannot happen, because 18 contexts cannot fill the 96 slots of six banks.
#. A first-beat update goes through the same pipeline as any update. Its
   value is registered at E0 + 2 and written at E0 + 3, and it feeds the
   bypass.
#. The bypass has two registers, the new value and the value written at
   this edge with its entry, and the newer one wins.
#. Every update, first beats included, and every flush read, zero reads
   included, takes the accumulator's read port for its cycle.
#. A flush write and the next flush read of one bank may be granted in the
   same cycle, and so may a flush write and an update of that bank.
#. A read is decided normal or rebuilt once, at decode. A read decided
   normal before the mark takes effect stays normal.
#. A flush that the mark waits for holds reads of its bank once it has
   waited 16 cycles, as every flush write does, so continuous reads of that
   bank delay the acknowledgement by a bounded time (interface,
   ``FAILED_BANK``). This point needs time, which neither model has, so it
   is argued rather than checked.

What the models leave out
-------------------------

``stripe.m`` leaves out ECC, poisoning and error injection, packets of more
than one page, drops (a page that finds no free row does not start), the
idle close turned off (``STRIPE_IDLE`` 0), a second ``FAILED_BANK`` frame,
resets, and the status stream's queue. A page is therefore reported with
its last beat, and releases of rows with no live page, which the top
ignores, are not modelled. With one slot a bank, every eligible bank's
lowest free slot is slot 0, so the parity bank is the first eligible one in
rotation order. Bank choice is any unused data bank, and the stripe closed
to keep two contexts free is any open stripe, which covers the specified
choices. The read unit takes one request at a time, and a read is one step.
Reads in flight therefore meet no flush or release, which
is safe because a row is not freed while one of its pages is live. The
model's liveness property (the buffer can always drain) was too slow to prove
at this size, so the progress invariants stand in for it.

``acc_pipe.m`` leaves out ECC correction and poisoning, the top's command
register, which every command passes alike, the 16-cycle age of a flush, and
other banks. The memory's other users appear only as cycles that a flush
write loses.
