t2: formal proofs for the surviving mutants
===========================================

Sign-off's mutant run leaves mutants 2, 27 and 106 alive, and
``runs/t1_bench_mutants.rst`` argues from the RTL that none of them changes
an output of the block. Each argument is now a formal proof on a
miter of the original module and a mutated copy. All three are proven to
change no output of the module that contains them, for every input
sequence after a reset, under the models and assumptions given below.

The mutants were taken from
``signoff run signoff/bagnoli_venc.toml --only lock,design,bench,mutants --out build/signoff/mutants_formal -j 3``
on commit 489c0d0, which printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 355 s
           note: survivor 2 (all): rtl/packet_builder.sv:210: u_talker.u_builder.region_offset is never reset
           note: survivor 27 (all): rtl/clock_gate.sv:9: u_slice0.u_loop.u_history_match.slice_enable stuck at 1 at pin GATE of u_slice0.u_slice_gate.u_cell
           note: survivor 106 (control): rtl/slice_loop.sv:143: u_slice0.u_loop.go inverted as the condition of 'if (go) begin', in the logic of u_slice0.u_loop.stage_flat

Sign-off applies a mutant to its flattened netlist. Mutant 2 ORs the reset
pin of ``region_offset``'s flops with the mutant's select, so they load
their next value at every edge, in reset too. Mutant 27 ties only the GATE
pin of slice 0's gate cell high, and every other reader of
``slice_enable`` (the line window's write mask and the history gate) keeps
the real signal. ``tests/formal/mutate.py`` writes each mutated copy as an
RTL file with the same change into ``build/formal/mutants/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - proof
     - scope
     - engine, depth
     - run time
     - verdict as printed
     - failing twin
   * - mutant 2
     - ``packet_builder``
     - smtbmc yices, k-induction, depth 4
     - 1 s
     - ``successful proof by k-induction.``, ``DONE (PASS, rc=0)``
     - offset cleared to 1 at start: ``FAIL``, offset assertion at step 3,
       ``rb_rd_en`` at step 4
   * - invariants of the loop
     - ``slice_loop``, one copy
     - smtbmc yices, k-induction, depth 2
     - 2 s
     - ``successful proof by k-induction.``, ``DONE (PASS, rc=0)``
     - mutant 106's twin as the loop: ``FAIL`` at step 9
   * - mutant 106
     - ``slice_loop``
     - abc pdr (IC3, unbounded, last outputs closed in frame 15)
     - 296 s
     - ``Property proved.  Time =   276.13 sec``, ``DONE (PASS, rc=0)``
     - ``stage_flat`` loaded inverted under ``go``: ``FAIL``, flag assertion
       at step 11
   * - guarantee of the input store
     - ``input_store``, one copy
     - smtbmc yices, k-induction, depth 3
     - under 1 s
     - ``successful proof by k-induction.``, ``DONE (PASS, rc=0)``
     - ``hl_valid`` withdrawn once the end token is out: ``FAIL`` at step 8
   * - invariants of the slice
     - ``slice_encoder``, one copy
     - abc pdr
     - 14 s
     - ``Property proved.  Time =     0.71 sec``, ``DONE (PASS, rc=0)``
     - ``slice_enable`` without its ``lines_open`` term: ``FAIL`` at step 5
   * - reach of the slice's assumptions
     - ``slice_encoder``, one copy
     - smtbmc yices, cover, depth 20
     - 14 s
     - ``reached cover statement ... step 11``, ``DONE (PASS, rc=0)``
     - none
   * - mutant 27
     - ``slice_encoder``
     - smtbmc yices, k-induction, depth 2
     - 120 s
     - ``successful proof by k-induction.``, ``DONE (PASS, rc=0)``
     - gate pin tied low: ``FAIL``, ``qp_init`` and line window at step 2

Steps count clock edges after the reset cycle, which is step 0. Run times
are wall-clock times beside a layout flow, with each solver under ``nice``
and at most three solvers at a time.

How the miters are built
------------------------

Each miter instantiates the original module and the mutated copy on the
same inputs, holds reset in the first cycle and asserts every output of the
module equal in every cycle, valid or not. Registers without a reset start
from one value chosen by the solver, the same in both copies, as in a
comparison of one die with and without the change. The mutated register itself starts free in the mutated copy.

``tests/formal/pair_registers.py`` lists every flop and memory word of the
scope and asserts each one equal in both copies, except the registers that
the mutation is allowed to change. These need their own invariant, written
by hand in the miter. Before the proof, ``tests/formal/pair_model.py`` lets
the mutated copy's logic read the original's paired flops instead of its
own, and only the pair checks keep reading the mutated copy's flops. This
is sound because both are equal in every step up to the first failing
check, and that check reads the copy's own flops. Yosys then merges the two
copies' next-state logic wherever the mutation does not reach. With this,
with the facts of the original proven apart and with IC3 (``abc pdr``), the
``slice_loop`` miter closes in five minutes. smtbmc's induction on the
plain miter, with the facts asserted in it, was still in its first step
after 30 minutes. In a trace, the mutated copy's combinational signals show
values computed from the original's registers.

The clock gate cell has no model in the RTL, so
``tests/formal/clock_gate_model.sv`` and ``tests/formal/gate_model.tcl``
model it. Memories are first mapped to flops, and every flop on a gated
clock then becomes a flop on ``clk`` that loads
only when ``enable | test_enable`` is high. This assumes what the kit cell
guarantees with its latch, that the enable seen at a rising edge is the
value it settled to during the low phase before it, and that no flop on the
gated clock uses its falling edge. The script stops if a gated clock reaches
anything but a flop's clock pin. The SRAM wrappers are replaced by
``tests/formal/sram_model.sv``, whose read data is free. The mutant 27 miter
assumes the read data equal in both copies and asserts the macro's pins
equal wherever they matter (write enable, and address and data with it,
read enable, and read address with it). Since read data follows the pins by
three cycles, the first differing pin is always caught before the
assumption could hide it.

The RTL's own assertion in ``rtl/line_window.sv`` is removed from every
miter. It is a property of the design, not of a mutant, and is not proven
here.

Mutant 2
--------

All 12 outputs of ``packet_builder`` are equal in every cycle, so nothing
about the transmit buffer or its write enable had to be assumed. The t1
argument allowed for a difference at the buffer's data pins, and there is
none. Until the first ``start`` after a
reset, every region length is 0, so ``read_skip`` is 1 whatever the offset,
and ``request_skip``, ``rb_rd_en`` and the written data do not depend on it.
The miter asserts that the two offsets differ only while the read address
rests at 240 and all four region lengths are 0. With that and the 34
register pairs, 1-induction closes. Without the second half of that
assertion the check fails in step 0 with the mutant's offset at 0x20 and
the original's at 0, which shows that the lost reset is really free in the
model.

The scope is sound for the block because the builder's clock is the
talker's gated clock. A cycle of the miter is an edge of that clock, and a
stopped clock only removes steps with equal states on both sides.

Mutant 106
----------

The scope is ``slice_loop``, whose clocks both take the step clock. The
slice gate's edges are the steps, and the history gate passes a subset of
them, so the miter assumes ``slice_enable || scan_en`` in every step. All
outputs are asserted equal, and 186 register pairs. Four registers may
differ: ``stage_flat`` and the predictor choice's left, above and right sum
words. The miter asserts the two flags equal in L3 and in the cycle after
the commit unless the group is the last of its half-line, and the sum words
equal whenever ``sums_valid`` is set and ``sums_discard`` is not.

Those two assertions hold because of facts about the original alone, which
``tests/formal/slice_loop_facts.sby`` proves on one ``slice_loop`` and the
miter then assumes on its original copy (``slice_loop_facts.svh``). A fact
proven on one copy holds in every reachable state of the miter's original,
since the miter gives it the same inputs and assumptions. Asserted in the
miter instead, the same facts kept smtbmc in its first induction step.

.. list-table::
   :header-rows: 1

   * - fact
     - why it is needed
   * - the fetch's group count equals the loop's group index plus the
       group in the loop plus the waiting group, modulo 320
     - ties the loop's ``stage_last`` to the fetch's half-line
   * - while a half-line is open, twice the words taken equals three times
       the groups moved plus the queue, and all three are 0 otherwise
     - no group can move while no half-line is open
   * - every group moved in an open half-line carries its ``line_flat``
     - groups g and g+1 of one half-line have the same flag
   * - while group g is in the loop and is not the last, ``group_flat``
       equals ``stage_flat``
     - the mutant's flag, loaded from ``group_flat`` in L3 and at the
       commit, is the original's

So the flags differ only for the last group of a half-line, whose sums the
choice discards. The t1 argument said this, and the proof confirms it.

Mutant 27
---------

The scope is ``slice_encoder``, one step per edge of the ungated clock.
Before the miter, ``tests/formal/slice_encoder_facts.sby`` proves on one
``slice_encoder`` what the t1 argument rests on. Whenever ``slice_enable``
is low, the fetch has no open half-line, no waiting group, no pending end
token and an empty queue, the loop is empty, no line buffer read is in
flight and no line buffer write is pending, and every balance FIFO has
room. Each flop behind the gate then holds the value that its own logic
would load, so a clock edge changes nothing. The supporting facts in
``slice_encoder_facts.svh`` count the half-lines between the end token and
the last record (``lines_open`` plus ``hl_done`` against ``info_pending``,
the last group in the loop and the last record), tie the fetch's
``group_last`` to the loop's group index, and show that every line buffer
read in flight was issued while the fetch or the loop still had work for
the following three cycles. A cover task of the same harness reaches a
commit (``recon_new``) in step 11, so its assumptions leave the slice
working.

This covers the hazard in ``rtl/line_window.sv``, which masks a line buffer
write while the slice clock is stopped and makes it once the clock runs
again. The mutant clocks ``write_enable`` on and would drop such a write.
The facts show that ``write_enable`` is never high while ``slice_enable`` is
low, so the mask never acts.

The miter then assumes those facts and the loop facts on its original copy,
and asserts the ten outputs of ``slice_encoder``, the two macros' pins and
286 register pairs (the FIFO words among them) equal. ``scan_en`` is left
free. Outside the paired registers it allows three differences, each with
its own assertion.

- ``qp_init`` follows ``cfg_qp_init`` in every cycle in the mutant but only
  while the slice clock runs in the original. It is asserted equal in a
  cycle after one in which the clock ran.
- ``qp`` and ``threshold`` copy ``qp_init`` while rate control waits for
  group 0. The miter asserts that they differ only while the loop and the
  fetch's group register are empty and the queue holds no pixel, and that
  the line is then still closed unless the clock ran in the cycle before.
  A group therefore cannot enter before both copies have loaded the same
  ``qp_init``. It also asserts that the original is at rest in a cycle after
  a stopped clock.
- ``sums_discard`` is loaded in every cycle from ``stage_last``, which has
  no reset. A bounded run found it 1 in the mutant and 0 in the original
  after a reset with the slice idle. It is read only with ``sums_valid``,
  and is asserted equal then.

The slice's facts and the miter assume what the input store guarantees. A
half-line stays offered (``hl_valid``) until the cycle in which the slice
returns ``hl_done``. ``tests/formal/input_store_facts.sby`` proves this on
one ``input_store``, given the slice's own guarantee that ``hl_done`` comes
only while ``hl_valid`` is high, which the slice's facts prove. The store's
guarantee in a cycle needs the slice's only in earlier cycles, so the two
proofs together hold by induction on time. Both blocks run on the same core
reset.

Before the balance FIFOs' pointers and counts were bounded by facts, three
IC3 attempts (``abc pdr``) were stopped after 30 to 45 minutes with 11 to
32 of about 300 assertions still open, and smtbmc's induction failed on a
state whose substream 2 read pointer stood at 14 of its 12 entries. There
the two copies read words that do not exist, which the model leaves free.
With the bounds among the slice's facts, 2-induction closes in about two
minutes. A bounded run from reset (abc bmc3) had found no failure in 17
steps once ``sums_discard`` was treated as above.

Commands
--------

``make mutant-proofs`` writes the mutated copies and the register lists,
proves the invariants of the loop, the input store and the slice, reaches
the slice's cover, and then runs the proofs of mutants 2, 106 and 27 in
turn. It stops at the first task that does not end as it must, and took
7.5 minutes (451 s) for the figures above.
``make mutant-proofs-bad`` runs the six twins, each of which must end in
``FAIL`` with a trace, and took 239 s. Each task writes its log beside its
folder in ``build/formal/``.

.. list-table::
   :header-rows: 1

   * - twin
     - change
     - what fails, as printed
   * - loop invariants
     - mutant 106's twin as the loop
     - ``FAIL``, step 9
   * - input store guarantee
     - ``hl_valid`` low once the end token is delivered
     - ``FAIL``, ``input_store_facts.sv:80`` step 8
   * - slice invariants
     - ``slice_enable`` without ``lines_open != '0``
     - ``FAIL``, step 5
   * - mutant 2
     - offset cleared to 1 at start
     - ``FAIL``, ``mutant2_miter.sv:131`` step 3, then the ``rb_rd_en``
       output (``mutant2_miter.sv:109``) in step 4
   * - mutant 106
     - ``stage_flat`` loaded with ``!group_flat`` under ``go``
     - ``FAIL``, ``mutant106_miter.sv:160`` (the flags in L3) step 11 (IC3
       does not look for the shortest trace, and an earlier run gave step 10)
   * - mutant 27
     - slice gate enable pin tied low
     - ``FAIL``, ``mutant27_miter.sv:161`` (``qp_init``) and the line
       window's ``flight`` pair in step 2

Not checked
-----------

- The mutated copies are written from the RTL text with the change that
  sign-off's netlist mutant makes. Sign-off's own mutated netlist was not
  read into the proofs.
- The gate model and the SRAM model are assumptions, as described above,
  and every proof starts with a reset in its first cycle. The macros' own
  timing is not part of any proof.
- The RTL assertion in ``rtl/line_window.sv`` is not proven.
- The proofs read the RTL only, not the gate netlists. Sign-off's
  equivalence check compares the netlists with the RTL, with ``scan_en``
  and ``test_mode`` at 0.
