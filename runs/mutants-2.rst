Mutants of the gated RTL
========================

``make mutants`` on the release 1.1 RTL (commit d4b6081, register clock gating),
default draw, 8 jobs, 394 s::

   PASS  mutants      2 of 2 items passed, 394 s
         note: survivor 109 (control): rtl/rmp_node_stage.sv:42: u_node_stage.grant_enable stuck at 1
   100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The RTL change moved the draw, so the mutants differ from release 1.0.1's
(30 of 30 and 20 of 20 in signoff-10). An earlier run on a draft of the gated
RTL gave the same figures and the same survivor.

Survivor 109
------------

The mutant ties ``grant_enable`` in ``rmp_node_stage`` to 1, so the node stage
may grant during the quiet window after a ``clk`` reset. It is equivalent,
by this argument:

- ``quiet`` is set only by the synchronized ``clk`` reset (``rmp_regs``), holds
  through the reset and falls 512 cycles after it ends. It never rises
  otherwise.
- The reset clears every lane queue's valid bits, the AGU's decoded, next and
  issuing valid bits and the descriptor and index skid and main valid bits.
- During the quiet window ``desc_ready`` and ``idx_ready`` are low
  (``rmp_desc_in``), so no descriptor or index beat is taken. With nothing in
  the AGU, no group issues and no lane queue is written, so every
  ``head_valid`` stays low and ``lane_wants`` is zero.
- ``node_open`` is ANDed with ``lane_wants`` in every grant and pointer
  update, so with no head valid the value of ``grant_enable`` reaches no
  register and no output. Replies during the window return credits through
  ``credit_return`` and ``credit_any``, which do not pass ``grant_enable``.

The proof is written, not machine-checked: no SymbiYosys proof was run, since
it needs the whole ``clk`` domain from reset. Sign-off's own check does not
settle it, so it counts as a survivor in its draw, and the draw still passes
its bars.
