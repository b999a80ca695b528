.. ============================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================

=====================================
Vetluga-SSIM scene generator: review
=====================================

1. Scope
========

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each finding below names the failing case, its
severity, the fix now in the plan, and the test or run that covers it. The
bench runs are those of ``tb/ssim_tb.sv``, named by their ``+test`` value.

2. Findings
===========

The findings of the first round are listed in the following table.

==== ============================================ ======== ============================================ ===============================
ID   Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ===============================
R1   A one-cycle stall of one lane puts both      high     Lanes move in lock step. The router parks    ``contention`` run; SRAM
     lanes' reads on one single-port SRAM for                the losing cell in a skid register and the   access assertion in the tile
     the rest of the tile.                                   whole front end stalls one cycle.            store
R2   Contiguous beam ownership with a 16-row      medium   Partition p owns beams b mod 4 = p; lanes    ``workload`` (contention 0),
     split sends both lanes to one partition                 take alternate groups of G rows, G set       ``contention``
     every cycle (about 21,600 cycles a burst).              near the rows per beam.
R3   A reset of one domain alone completes a      high     Each side gets a synchronized copy of the    ``reset_reg``,
     handshake with reset data or performs a                 other's reset that holds its half idle;      ``reset_handshake_core``,
     write of reset address and data.                        holding registers have no reset; outcomes    ``reset_both``
                                                             stated in the interface.
R4   Echo backpressure loses words already        high     Credit-based readout against reserved FIFO   ``echo_gaps``; FIFO overflow
     cleared behind the read.                                entries; FIFO holds the round trip plus one. assertion
R5   Scan shift resets the chains through the     medium   Reset synchronizers bypassed under           scan shift simulation (first
     reset synchronizer's last stage.                        ``test_mode``; scan controls enter the       full pass)
                                                             partition buffered, not registered.
R6   A core reset in mid-burst leaves the tile    medium   Tile port closed after a core reset until    ``reset_core``, ``tile_last``
     stream misaligned for every later tile.                 START; the source restarts at tile 0;
                                                             ``tile_last`` checked with a sticky bit.
R7   At 1,500 x 740 um the partition starts near  medium   Band height set from synthesis for 52%.      ``scripts/check_floorplan.py``
     40%, not 52%.                                                                                          on the placed partition
R8   The top logic does not fit at the foot of    medium   The spine is a logic region for the lanes    top placement run and its
     the spine.                                              and arbiters; the south region holds the     density and timing report
                                                             store, sequencer, FIFO and register port.
R9   The single-port read leaves about 1.3 ns,    low      Read registers at the macro pins.            slow-corner timing at
     not 2 ns.                                                                                              placement
==== ============================================ ======== ============================================ ===============================

The second round's cases are listed in the following table.

==== ============================================ ======== ============================================ ===============================
ID   Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ===============================
S1   Words of legal magnitude per component       high     Butterfly outputs saturate and set a sticky  ``saturate`` run; model tests
     (32,000 + j32,000 against its negative)                 ``ERRORS.SATURATED``; the interface limits
     wrap inside the transform's rotation.                   each word's magnitude, not its components,
                                                             to 32,000.
S2   The other domain's reset copy, applied       high     The copy is asserted and released on the     ``reset_reg``,
     asynchronously, clears a write strobe                   receiving clock and acts as a synchronous    ``reset_handshake_core``
     inside the register file's setup window, or             clear of that half of the handshake.
     drops ``reg_ack`` mid-cycle.
S3   A burst from idle cannot preload and takes   high     The last stage finishes beam by beam and     ``workload`` prints both
     13,891 cycles from its first beat; the                  the collector reads each beam once done,     figures and fails either
     between-bursts measurement hides it.                    pausing that partition's butterflies         above 13,500
                                                             (13,443 cycles from the first beat).
S4   A START while busy is acknowledged and       medium   One START is queued during a burst or the    ``registers``
     lost, so the preloaded tiles hang the                   clear; a further one sets START_OVERRUN.
     stream; settings written mid-burst change               Settings load into the active copy when a
     the running burst.                                      burst begins accumulating.
S5   A cell beyond bin 63 or beam 31 lands in     medium   Such a cell is not accumulated; the lane     ``range`` run; model tests
     bin 0 or beam 0 by truncation.                          keeps the sum's high bits to detect it.
==== ============================================ ======== ============================================ ===============================

The first synthesis and placement gave one more case, listed below.

==== ============================================ ======== ============================================ ===============================
ID   Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ===============================
P1   The lanes synthesize to 11,851 cells each    medium   The lanes sit in the upper south region;     ``runs/ssim_top_place.rst``
     against 3,000 planned, and with the router              the router's arbiters stay in the spine and  (WNS -0.02 ns);
     need about 308,000 um2, more than the spine             its output registers are anchored beside     ``scripts/check_floorplan_top.tcl``
     holds beside the port bands.                            each partition's port.
==== ============================================ ======== ============================================ ===============================

Checked and found sound in the first round: the five-cycle update latency
and its three forwarding sources, the parity bank mapping, the stage-major
transform order, the bit-reversed readout, one access per memory port per
cycle in every phase, the pin counts on the edges and the IR split.
