=====================================================
Run 05: unit's first clock tree, hold repair stalls
=====================================================

A first clock tree of the unit (``make cts-top`` on run 04's database) put
the ten memories' clock pins on the nearest register leaf nets. The memory
clock pins then saw about 410 ps of wire, so the memories were clocked late
against the registers that feed them. Hold repair stopped with RSZ-0060
after inserting 4,688 buffers, with the sum memories' ``wdata_in`` still
missing hold by 550 ps.

The memories need their own leaf buffers, balanced against the register
leaves, or their clock pins taken off before the tree and hung on the
register tree after it, as the flow's notes on the macro tree say. That is
the next run.
