.. ============================================================
.. rebank.rst
.. Accumulator banks after the two-port 512x32 withdrawal
.. ============================================================

===========================================
Vetluga-SSIM scene generator: rebank
===========================================

1. Withdrawn macro
==================

The two-port 512x32 SRAM ``RM_IHPSG13_2P_512x32_c2_bm_bist`` has been
withdrawn from the memory release. The original plan gave each receive
channel of a partition one such macro, holding the channel's 512
accumulator words (eight local beams by 64 delay bins), read on port A and
written on port B. That made eight macros in the design. The installed kit
still ships every view of the shape under ``libs.ref/sg13g2_sram``, so it
is kept out of the flow by name (section 7). The RTL has used the
replacement banks since it was first committed (b59de48).

2. Banks
========

Each channel now uses two two-port 256x32 banks
(``RM_IHPSG13_2P_256x32_c2_bm_bist``), 16 in all (4 partitions by 2
channels by 2 banks). The only other SRAMs are the four single-port 512x32
macros of the tile store at the top, which gives 20 SRAMs in the design.
They are listed in the following table. Sizes are the ``SIZE`` lines of the
kit's LEF.

=============================== ===== ========= ============================== ================
Macro                           Count Level     Instances                      Size (um)
=============================== ===== ========= ============================== ================
RM_IHPSG13_2P_256x32_c2_bm_bist 16    ssim_part ``g_bank[0..3].u_bank`` in     702.83 x 136.97
                                                each of ``u_part0..3``
RM_IHPSG13_1P_512x32_c2_bm_bist 4     ssim_top  ``u_tile_store.u_sram_buffer`` 416.64 x 191.34
                                                ``{0,1}_{even,odd}``
=============================== ===== ========= ============================== ================

The four banks of a partition cover 385,067 um2 (as printed by the
floorplan check in ``runs/own_checks_fail.rst``, section "Partition
floorplan check"), against 301,300 um2 for two withdrawn macros of
685.49 x 219.77 um, so the rebank costs 83,766 um2 a partition.

3. Bank and word mapping
========================

No single address bit selects the bank. Bank parity is the XOR of the six
bits of the delay bin, and the word address inside the bank is
``{beam[2:0], bin[5:1]}``. Channel c uses bank 2c for parity 0 and bank
2c+1 for parity 1, and both channels of a cell go to the same parity and
word. Bins 2k and 2k+1 differ only in bit 0, so they always fall in
opposite banks at the same word, and each bank holds half the bins of
every beam. ``ssim_cell_input`` carries the word as the 9-bit identity
``{^bin, beam, bin[5:1]}``, which is unique within a channel and is what
the hazard compares use.

The mapping of a channel's 512 words is given in the following table,
with a few bins as examples.

=========== ============ ====== ========= ========= ========================
Bin         Bits         Parity Channel 0 Channel 1 Word address
=========== ============ ====== ========= ========= ========================
b           b[5:0]       ^b     bank ^b   bank 2+^b 32 x beam + b[5:1]
0           000000       0      0         2         32 x beam + 0
1           000001       1      1         3         32 x beam + 0
8           001000       1      1         3         32 x beam + 4
9           001001       0      0         2         32 x beam + 4
63          111111       0      0         2         32 x beam + 31
=========== ============ ====== ========= ========= ========================

The two operands of a radix-2 butterfly differ in one bin bit, hence in
parity, so the transform reads both from opposite banks on port A in one
cycle and writes both back on port B. The readout reads the same bin of
both channels from banks q and 2+q.

4. Bank select and forwarding
=============================

Edges are counted from the capture of a cell in the port register (edge
0), as in section 5.2 of ``doc/plan.rst``. The identity is registered at
edge 1 and drives port A of bank 2c+q in both channels, and the macro
samples the read at edge 2. At edge 3 ``ssim_bank_ports`` captures the
outputs of all four banks in its read register, whose clock is gated open
by any read in the cycle before. A bank that was not read holds its last
output.

On the same edge 3, ``ssim_cell_input`` registers five one-hot selects
from the identity in its fetch stage. With no hazard, ``select_even`` or
``select_odd`` is set from the parity bit ``identity_fetch[8]``.
Otherwise one forwarding select is set, youngest update first. In the
cycle after the registered read, each ``ssim_accumulator`` forms its base
word as an AND-OR of the five sources under these selects and adds the
rotated return. Edge 4 loads the sum register, edge 5 writes it through
port B and copies it into ``delay1``, and edge 6 moves it to ``delay2``.
The compares and the parity decode finish a cycle early, so the add cycle
holds only the AND-OR and the adder.

The sum register alone covers only a back-to-back update. A read of the
bank sees an older update of the same word only if that update was
written before the read edge, so every write still in flight at a younger
cell's read needs its own copy: ``delay1`` for a write one edge after the
read, and ``delay2`` for a write on the read edge itself. The kit model
answers a same-edge read and write of one word with the old data and
silicon leaves it undefined, so that case is forwarded too. The hazard
cases are listed in the following table, by the distance in cycles
between the two cells' captures. Each select was seen in a probe
simulation of ``ssim_part`` at commit 97fd0dd (Icarus, kit two-port
model, bench not in the repository).

========================= ========= ================================== ===================
Case                      Distance  Older update at the younger add    Select
========================= ========= ================================== ===================
Same word, back to back   1         in the sum register, not written   ``select_sum``
Same word, one apart      2         written one edge after the read    ``select_delay1``
Same word, two apart      3         written on the read edge           ``select_delay2``
Same word, three apart    4 or more written before the read            bank of its parity
Other bank, same address  any       none, identity differs in bit 8    bank of its parity
========================= ========= ================================== ===================

5. Update latency
=================

``scripts/check_latency.sh`` runs ``tb/ssim_part_latency_tb.sv`` under
Icarus with the kit's two-port model. It counts from the edge that
captures a cell in the port register to the edge that samples the bank
write enable, for both channels, over 16 cells: four isolated, four back
to back on one word, two words in turn and a mixed group. The RTL, bench
and script at the measured commit are identical to those of the RTL
freeze (b5115a6). The result is given in the following table.

============================== ========== ======================= ==========================
Item                           Limit      Measured                Command, commit
============================== ========== ======================= ==========================
Update latency, port to write  8 cycles   5 cycles (5 to 5)       ``scripts/check_latency.sh``,
                                                                  97fd0dd
============================== ========== ======================= ==========================

The check printed the lines below, and with the limit set to 4
(``scripts/check_latency.sh 4``) it reported ``ERROR update latency 5 is
above the limit of 4`` and exited 1. ::

   cells 16, update latency 5 to 5 cycles, limit 8
   FIGURE update_latency 5
   LATENCY PASS

6. Accumulator timing
=====================

No run record gives a setup figure for the accumulator loop (bank read
register, forwarding AND-OR, adder, sum register), before or after the
rebank, and no layout with the withdrawn macro was ever built. Every
record that names the partition's worst setup path puts it in the phase
lookup (``u_cell_input/index*`` to ``u_rotator/table_value*``). The sum
register shows up in the timing records only as hold misses to the banks'
write data at the fast corner, which were repaired. The figures are listed in the following
table. Both routing records are of commit a0d4a6b with uncommitted flow
changes (``runs/runs.csv``).

====================================================== ========= =====================================
Path or item                                           Slack     Record, section, layout
====================================================== ========= =====================================
Hold, fast, ``sum[3]`` to ``g_bank[3]`` ``B_DIN[3]``   -0.023 ns ``runs/ssim_part_route_first.rst``,
                                                                 "Tool output"
Hold, fast, ``sum[11]`` to ``g_bank[2]`` ``B_DIN[11]`` -0.012 ns ``runs/ssim_part_route_margins.rst``,
                                                                 "Tool output", scratch run
Partition setup, slow, sign-off                        +0.012 ns ``runs/ssim_part_signoff_pass.rst``,
                                                                 "Figures", 44c1c42
Partition hold, sign-off                               +0.028 ns same
Flat timing, ``index0[7]`` to ``table_value[14]``      +0.038 ns ``runs/flat_timing_third.rst``,
                                                                 "Tool output", 44c1c42
====================================================== ========= =====================================

The signed-off figures are ``setup_slack_ns`` 0.01215 and
``hold_slack_ns`` 0.027905 in ``runs/signoff.csv``. The pass record names
neither the path nor the path group of the setup slack, and its failing
predecessors give the setup item only as ``setup/func/slow_1p08V_125C``.
``runs/flat_timing_second.rst``, section "Diagnosis", places it on the
phase lookup of the same layout ("+0.038 ns in flat timing (+0.012 ns
alone)").

7. Memory list
==============

``make memories`` runs ``scripts/memory_list.py`` and then
``scripts/check_withdrawn.sh`` on its output. The script reads the kit at
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``. It takes every
``RM_IHPSG13_*.lef`` in ``lef/`` except the withdrawn shape, and keeps a
shape only if its GDS (``gds/``), slow, typical and fast Liberty
(``lib/``) and Verilog wrapper with its behavioural core (``verilog/``)
are all present. It writes ``build/memories/memories.json`` and
``build/memories/memories.mk``, which sets ``MEMORIES`` to the list of
shapes and one ``MEM_<shape>_<view>`` variable for each view. At commit
97fd0dd the kit has 28 LEF shapes and the list holds 27.

``flow/common/ihp.mk`` includes ``memories.mk``, takes every macro LEF,
GDS and Liberty view from it, and stops make when a level's
``MEMORY_SHAPES`` (two-port 256x32 in the partition, single-port 512x32
at the top) names a shape not in ``MEMORIES``. With the withdrawn shape
named, it stopped with::

   ihp.mk:25: *** RM_IHPSG13_2P_512x32_c2_bm_bist not in the memory list .../memories.mk.  Stop.

``scripts/check_withdrawn.sh`` fails on any netlist, LEF, Liberty, DEF
or GDS file (compressed or not) under a folder, or on a memory list, that
names ``RM_IHPSG13_2P_512x32_c2_bm_bist``. It runs after ``make
memories``, at the end of the synthesis, placement, final and ECO stages
of each level, and on ``build`` in ``make test`` and ``make signoff``. At
commit 97fd0dd it passed on ``build/memories`` and exited 1 on a scratch
netlist that names the shape.
