Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working only
from the requirements and the plan. They worked concrete cases through it and reported
only faults they could show. A second review of the plan and the requirements added five
cases (R1 to R5). Each row gives the failing case, its severity, the fix that the design
carries (or the reason for none) and the test or run that covers it. Bench runs are named
by their ``+test`` plusarg in ``tb/lstm_engine_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A stream started on an odd cycle makes the gate read a state bank in the cycle
       that another stream's row writes it, so c, n or m is corrupted.
     - high
     - Steps start on even cycles only. The gate reads state on even cycles and writes on
       odd ones, and asserts both rules and that no bank gets a read and a write at once.
     - ``numeric`` (two streams ready one cycle apart, state read back and compared);
       assertions in ``lstm_gate`` and ``lstm_sequencer`` in every run
   * - 2
     - A first step over a state word that holds m = 200 gives i' = 0, n = 0 and h = NaN,
       which then spreads through the head.
     - high
     - A first step uses a = -inf and c_prev = n_prev = 0, so m = i, i' = 1 and n = 1.
     - ``numeric`` (state loaded with m = 200, +Inf and NaN before a first step)
   * - 3
     - A bank behind a closed clock gate (egress output under back-pressure) gets no edge
       during reset and keeps a stale beat through it.
     - high
     - The reset is ORed into every clock gate's enable.
     - ``resets`` (core reset under held back-pressure); four-state power-up simulation
   * - 4
     - Clock nets built to 120 ps cannot meet the ECO's 90 ps once the tree is frozen; an
       ICGx4 on a 25 fF SRAM clock pin gives about 106 ps.
     - high
     - SRAM clocks are driven by ICGx5 in their wrappers, and every clock net is built to
       at most 85 ps at the slow corner.
     - Clock-transition report at SS on every clock net of each routed level (run
       ``clock-transition``): lane 54.9 ps, gate 59.6 ps, top 58.8 ps at most
   * - 5
     - If one stream's next step waits for all four heads' hidden vectors, lane 3's
       write-back sets the restart and one stream takes at least 556 cycles.
     - medium
     - Steps start from fixed offsets, lane k 2k cycles after lane 0, and the restart
       distance is set by lane 0's loop, so each lane restarts on its own head's
       write-back.
     - ``single`` (``FIGURE single_step_cycles``, goal 552); loop assertion in
       ``lstm_lane``
   * - 6
     - Without notice of a step, the gate cannot read state and projection and form
       p_f + m_prev before lane 0's first row arrives.
     - medium
     - The step notice reaches the gate 20 cycles before lane 0's first row.
     - ``workload`` (alternating streams back to back, every output beat checked)
   * - 7
     - Adding pre_f, p_f and m_prev in another order changes i' in the last bit, so a
       correct RTL fails a model that rounds differently.
     - medium
     - The specification fixes the order of every operation, and the model and RTL follow
       it bit for bit.
     - ``numeric`` (rounding ties); unit benches of the arithmetic against the model
   * - 8
     - Stopped with both buffers of a stream full, a third projection packet blocks
       ingress, and the restart write queued behind it never arrives.
     - medium
     - While stopped, a projection packet with no free buffer is dropped with the error
       bit. While running it waits.
     - ``projection`` (that packet order, error bit and restart checked)
   * - 9
     - The first shapes give 36% and 45% utilization, and the gate's middle band would
       hold its datapath at 78%.
     - medium
     - Outlines derived at 52% from the synthesized area, with the gate's update logic
       also between its state SRAMs.
     - Floorplan check (utilization, outline and channels) in CI: lane and gate 51.7% at
       the floorplan, die 294.3 x 235.4 um
   * - 10
     - The gate's serial chain with a 9-stage reciprocal and 5-stage exp is 25 cycles
       against the 22 planned.
     - medium
     - Loop budget of 40 with 26 for the gate. Table-based exp (3) and reciprocal (4),
       with their stage counts fixed in the model. The gate takes 22.
     - Placed timing of the gate at SS; loop assertion in ``lstm_lane``
   * - 11
     - SRAM hold met by a few ps in the base leaves the ECO's 10 ps to a buffer on nearly
       every SRAM input, beyond its 3% change allowance.
     - medium
     - SRAM clocks arrive at least 20 ps ahead of their launching registers, and hold is
       repaired with 5 ps of margin at both corners.
     - SRAM-input hold slack at FF and hold-buffer area per partition (runs ``sram-hold``,
       ``lane-sram-lead``, check ``check-sram-LEVEL``): the gate's SRAMs lead by 24.9 ps or
       more, the rebuilt lane's by 30.8 ps or more (the release lane's by 16.7 ps); hold
       buffers 0.95% and 0.89% of cell area
   * - R1
     - Weight words read ahead for the next step and held would go stale across a stop and
       a load or read.
     - medium
     - Nothing is held across steps. Each lane reads its first words in the cycle after
       its own step start.
     - ``loads`` (run, stop, load and read, run, outputs checked)
   * - R2
     - The top's IR analysis with each partition counted as a 1.5 mW macro would check
       the mesh at a ninth of its real current.
     - medium
     - At the top, each partition draws the power of its own sign-off run, which is the
       sign-off default for a hardened block, so no lower figure is configured.
     - Top-level IR drop with the partitions' own power: the first mesh dropped 1.91%
       (run ``engine-signoff``), and the mesh sized for that current drops 0.79% on VDD
       and 0.85% on VSS (run ``engine-closure-ir``)
   * - R3
     - A load right behind a stop either corrupts the running step or is dropped,
       depending on what "stopped" means.
     - medium
     - Stopped means run is 0 and every started step has sent its output. Ingress decodes
       nothing while stopping, so the load waits and is accepted.
     - ``loads`` (a load directly behind a stop)
   * - R4
     - A projection packet allowed by the two-packet rule could overwrite the buffer that
       the running step still reads.
     - medium
     - A buffer stays occupied until its step's last projection read, and packets go only
       into free buffers. Whether to drop is decided only once stopped.
     - ``projection`` (third packet while running; packet behind a stop)
   * - R5
     - After a core reset in mid-packet the rest of the packet is decoded as a header.
     - medium
     - A core reset ends the open packet on both links. The neighbours restart at a
       header, and the engine's first egress beat after a reset is a header.
     - ``resets`` (core reset in mid ingress and mid egress packet)
