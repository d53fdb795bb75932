Quadrant clock tree and global route trial
==========================================

Run: the flow of ``flow/rte_quadrant`` taken past placement through the
stock clock tree step and global route, in the development build of the
quadrant flow on 2026-12-22, at ``ACQ_SLOTS = 2``. It decided what the
clock tree needs and confirmed the floorplan's routability.

The stock tree came out 15 to 16 levels deep with 3.14 ns of insertion,
against the quadrant's budget of 2.5 ns. The tree builder put the four SRAM
clock pins on a shallow tree of their own (1.09 ns), so the skew between the
SRAMs and the flops was 2.05 ns against the limit of 0.6 ns. The fix is to
hang the SRAM clock pins on the register tree and to set the buffer distance
from the floorplan, which the back-end flow now does.

With the ``test_mode`` input left free in the flow's constraints, repair
after the tree faced -1.64 ns on 7,481 reset pins, because ``rst_n`` reached
every flop through the reset bypass. The flow's constraints now free only
``scan_en``.

Global route ended without overflow after 13 extra iterations. On the way
the overflow was vertical, over the two counter macros where Metal2 and
Metal4 are blocked, from filter and clock nets running between the two logic
strips. Demand was Metal2 49%, Metal3 41%, Metal4 13% and Metal5 7%. Setup
at global route with estimated parasitics was WNS -0.02 ns, TNS -0.06 ns,
with no hold violation after the tree's hold repair.
