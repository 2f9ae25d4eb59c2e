A drain that offered no beat while drain_ready was low (drain-1)
==================================================================

The drain read a group from the banks (D1) only after a cycle with
``drain_ready`` high, and only a D1 read fills the read stage, the skid and
the drain output register. So while ``drain_ready`` stayed low no beat was
offered, however long the group had been complete. The interface lets a load
unit raise ``drain_ready`` only once ``drain_valid`` is high (Interface,
Conventions: ``ready`` may depend on anything but ``valid`` of the same
cycle), and such a load unit waited forever. The registered ``drain_ready``
had one job (design review, row 8): to stop D1 so that the two-entry skid
holds the beats in flight behind a stall. Nothing filled an empty output
register without it. This had been in the RTL since its first full-size
version and is in release 1.0.1.

This record gives the mend (commit 83f03dc), the drain bench that holds it
(tb/rmp_drain_tb.sv, commit 9fb9814), the pipeline model run on the mended
rule, and a respin bench failure that the mend exposed (commit f2ba2a5). All
runs are RTL simulations with Verilator at N = 2, the RTL's setting.

Mend
----

D1 reads a ready head group after a cycle with ``drain_ready`` high, as
before, or when the read stage, the skid and the output register are all
empty::

   fire = head_valid & ready_known & group_ready & (drain_ready_registered | drain_empty)
   drain_empty = ~read_valid & (skid_count == 0) & ~output_valid

A read with all three empty fills only the output register, and its beat
waits there. While ``drain_ready`` is high in every cycle,
``drain_ready_registered`` is high, so nothing changes: the first bench's
figures are the same (``signoff run signoff/rmp.toml --only lock,design,bench``:
lock 3 of 3, design 14 of 14, bench 16 of 16, drain 32 cycles a vector at a
round trip of 56 and 67.64 at 127, return pin to drain pin 5 cycles, credit
turnaround 2).

With ``drain_ready`` held low, one-group vectors now give up their record
when D1 reads them, so the port takes one descriptor more than the N + 1
records and the four waiting descriptors account for: N + 6, 8 at N = 2.

The drain bench
---------------

A second bench of ``rmp``, like the stream bench, in both sign-off
configurations (so sign-off's coverage and mutant checks run it). Every run
writes every credit limit to 127, returns each reply a fixed round trip
after its request, compares each beat's id, enables, last flag and data, and
holds the drain pins to the valid/ready rule (a beat offered and not taken
is on the pins, unchanged, in the next cycle).

- ``test=held``: ``drain_ready`` low from reset on, a round trip of 10. One
  descriptor (base 0x1000, stride 1, count 8, every mask bit set, id 1) is
  taken in cycle D; its beat must be offered by cycle D+22 and stay offered
  through D+400. One cycle of ``drain_ready`` must take it, with no beat
  after it. Twelve more one-group vectors are then offered with
  ``drain_ready`` low: N + 6 must be taken and the first of them offered; once
  ``drain_ready`` rises all twelve must drain in order.
- ``test=follower``: ``drain_ready`` in each cycle is ``drain_valid`` of the
  cycle before, from reset on, a round trip of 24. Eight 256-element
  unit-stride vectors on unrelated 8-byte-aligned bases must all drain within
  3,000 cycles of the first offer.

Built with ``verilator --binary --timing`` on the RTL files and the bank
model, top ``rmp_drain_tb``:

============================  ======================================  ==========================================
RTL                           ``test=held``                           ``test=follower``
============================  ======================================  ==========================================
9e3d4d6 (before the mend)     fails: no beat through D+400; one       fails: 0 of 8 vectors drained by cycle
                              cycle of ``drain_ready`` takes none;    5,512
                              7 of 12 taken, first not offered
57552fb (release 1.0.1)       fails, the same four errors             fails: 0 of 8 drained by cycle 5,512
83f03dc (mended), base        passes: offered from D+22, 8 of 12      passes: last beat 261 cycles after the
                              taken, 13 vectors drained in order      first offer
mended, respin copy (both     passes, the same figures                passes, the same figure
patches)
============================  ======================================  ==========================================

Pipeline model
--------------

``model/pipeline.m`` reads the head group on the same rule as the RTL now
does. ``make model-pipeline``: no error found, 1,759,154 states, 9,288,451
rules fired in 93 s, so the skid neither overflowed nor lost, repeated or
reordered a beat, with ``drain_ready`` free in every cycle. The model's
liveness is its deadlock check; it does not prove that a beat is offered
while ``drain_ready`` stays low, which the drain bench holds.

Respin bench
------------

``make respin-ci`` on the mended RTL failed the respin's ``test=stray_flag``
(its bench is the first bench with both patches)::

   a read misses a stray sent 19 cycles after the access starts
   ERROR: STATUS.stray 0 after a write of one raced by a stray 19 cycles after its start, expected 1

The run's earlier traffic drains differently now, so its raced accesses began
at other cycles. Each raced access started at a pclk cycle that is a multiple
of four, but 40 ns of pclk is 45.05 periods of the simulated 0.888 ns clk, so
the clk phase at such a cycle moves by 40 ps from one to the next. Printed
from the run: the read that first missed (offset 19) started 0.106 ns after
a clk rise, the write at offset 19 at 0.426 ns, so the two met the executing
edge at different offsets. On the RTL of 9e3d4d6 the same run read its first
miss at 20 and passed by the phase it happened to meet.

The stray patch's ``raced_access`` now also waits for a pclk cycle whose last
clk rise lies 0.45 to 0.55 of a clk period back (commit f2ba2a5). Then:

=========================================  ===========================================
copy, with both patches                    ``test=stray_flag``
=========================================  ===========================================
mended RTL                                 passes, first miss at 20
RTL of 9e3d4d6                             passes, first miss at 20
mended RTL, a clear at the setting edge    fails: STATUS.stray 0 after a write raced 20
wins (planted in a copy)                   cycles after its start, expected 1
=========================================  ===========================================

``make respin-ci`` then passed: lock 2 of 2, design, bench 16 of 16, with
the same four figures as the base.

Not run here: the drain bench at N = 4 (a bench may not override
parameters), and the mended RTL in a layout; the layout run is signoff-13.
