..
   ==========================================================================
   r16_restitch.rst
   The tree stage's scan restitch moves only the scan output's own path
   ==========================================================================

======================================================================
Run r16: The Scan Output's Own Path in the Restitch, a Rebuild of r15
======================================================================

1. Why
======

The sign-off run of r15 (record ``r15_redirect_rtl.rst``, section 6) failed
equivalence (601 registers) and gate-level simulation, and its worst setup
path (-26.5 ps) was a route of the same fault: the ECO's chain-end restore
moved five functional loads of the tree stage's new last registers to the
old ones (design review, items Q7 and S4). The restore existed only because
the tree stage's restitch moved every buffer that reached ``scan_out`` to
the new last register, functional loads on those buffers' nets included.

2. Change (commit d88e0f3)
==========================

* ``flow/cts_finish.tcl`` walks each ``scan_out`` port back towards the
  chain's last register at placement. A buffer belongs to the scan output's
  own path while the net it drives feeds nothing but the next step towards
  the port. Only that path moves: the input of its first buffer, or the
  port itself where the port's net also feeds logic, goes to the new last
  register. Buffers whose nets feed logic stay with the old last register.
  A chain whose port is not reached from its last register stops the stage
  (FLW-976).
* ``flow/eco.tcl`` no longer moves loads to the old chain ends. It lists
  each port's path in its report.

RTL, constraints and every stage up to placement are those of r15 (RTL
d292b71); the tree stage and every later one run again, at 12 threads.

3. The walk on the placed database
==================================

A query on ``3_place.odb`` ran the new walk alone (the stage's code, read
into a session of its own, nothing changed in the database). For every
chain the own path reaches the last register at placement, so the whole
port path moves and no buffer stays behind:

=====  ==============================  =============================
Chain  Last register at placement      First buffer of the own path
=====  ==============================  =============================
0      ``u_fill/prefetch_fp[8]``       ``wire18499``
1      ``u_fill/resp_fp_addr[6]``      ``wire18497``
2      ``u_icache/lru[40]``            ``wire18515``
3      ``u_btb/replace[112]``          ``load_slew18523``
4      ``u_btb/replace[183]``          ``wire18521``
5      ``u_btb/queue[38]``             ``wire18493``
6      ``u_dispatch/dispatch_slot_valid[7]``  ``wire18504``
7      ``u_ahb_regs/ahb_hrdata[25]``   none: the port is on the register's net
=====  ==============================  =============================

On this placement the old restitch would have moved the same buffers, so
the fault of r15 lay in the ECO's restore alone; the new walk guards the
case of r13, where a port buffer also fed logic.

Placement repeats r15 exactly: worst class +1.1 ps with ideal clocks, TNS 0.

4. Tree and global routing
==========================

The tree stage, the balance (694 delay buffers in all) and global routing
of r16 ran in ``make final`` at 12 threads on the checkout of d88e0f3.
After the repair on global routes the path classes read as in r15, class
for class (``ifu_paths_grt.rpt``, SS, flow SDC): worst -55.2 ps at the
packet gate enable, endpoint TNS -0.54 ns, input ports -31.7 ps. This
agrees with section 3: the restitch moves the same buffers on this
placement, so the netlist up to the ECO is r15's.

5. Open
=======

* Detailed routing was still running when this record was written; its
  figures, the ECO without the restore (about 60 minutes), the views and
  the recorded whole sign-off run are still to be made. Equivalence and
  gate-level simulation are the checks that show items Q7 and S4 fixed.
* The database signed and recorded stays that of r14.
