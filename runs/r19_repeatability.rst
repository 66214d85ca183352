..
   ==========================================================================
   r19_repeatability.rst
   Where the flow stops repeating its database: experiments on the stages
   ==========================================================================

==================================================================
Run r19: Where the Flow Stops Repeating Its Database (Experiments)
==================================================================

1. Why
======

The clean rebuild of release 1.0 (run r18) rebuilt a database whose DEF
after global routing differs from that of r16 and r17 only in the order of
two repair buffers, ``rebuffer18543`` and ``rebuffer18544``, in the VDD and
VSS pin lists, and from there detailed routing, the ECO and the views
differed (record ``r18_clean_rebuild.rst``). Run r19 is a set of
experiments on the stored databases of r17 and r18 and on copies of single
stages, to find which stage stops repeating and why. It changes nothing in
the design. No sign-off run was made, and no figure of the README comes
from it.

All runs used 12 threads unless stated. "Ids" below are the database's own
numbers of the instances and nets (``getId``), dumped as id and name for
every instance and net and compared as files; "DEF" is ``write_def`` of the
database.

2. Detailed routing repeats on one database
===========================================

==============================================  =========================  ===========================
Input                                           Track assignment (wires,   First pass violations
                                                vertical / horizontal)
==============================================  =========================  ===========================
r17's global-routing database, r17 (12 thr.)    43,944 / 49,351            19,073
r17's database, supply pins reordered           43,944 / 49,351            19,073; passes 1 and 2 as
(12 thr.)                                                                  r17's (3,319; 3,085 ... 2,792)
r17's database, supply pins reordered (1 thr.)  43,944 / 49,351            not run to its end
r18's global-routing database, r18 (12 thr.)    43,914 / 49,405            19,098
r18's database, supply pins reordered (1 thr.)  43,914 / 49,405            not run to its end
==============================================  =========================  ===========================

The second row's run was stopped by the system in its third pass, when
other experiments beside it took the memory (the router held 23.7 GB). The
router gave the same track assignment at 1 and at 12 threads on each
database, and repeated r17's first three passes on r17's database.

The supply pin lists of both databases were then put in name order (a
script that reconnected every VDD and VSS pin in name order, first in the
flow as ``flow/supply_order.tcl``, commit b2e8b37): the two databases'
DEFs became identical, yet each still routed as before (rows 2, 3 and 5). The
pin order is therefore not what the router follows, and the script was
taken out again (commit 35e6b86).

3. The databases differ in their ids
====================================

In the two global-routing databases the same cells and nets carry
different ids: ``rebuffer18543`` is instance 53400 in r17 and 18118 in
r18, ``rebuffer18544`` the other way round, and ``net18535`` and
``net18536`` likewise swap ids 3676 and 50487. Both ids of each pair are
slots that an earlier removal had freed. The DEF writes instances and nets
by name and does not show this; the router walks them in id order. The
same swap already stands in the tree stage's database (``4_1_cts.odb``),
whose DEFs are identical between r17 and r18.

4. Global routing repeats; the tree stage does not
==================================================

**Global routing.** The global-routing stage (pin access, global route,
slew, setup and hold repair) was run five times from r17's tree database,
in five folders of this machine, two of them as the flow runs and three
with the process's address-space randomization off (``setarch -R``), one
of those in a folder with a longer path. All five gave the same DEF and the
same ids, equal to r17's.

**Tree stage.** The tree stage was run from the placement database, which
r16 and r18 built byte for byte alike, in six processes: r16 (in the
checkout's folder), r18 (in a clean clone), and four copies in other
folders, two as the flow runs and two with the randomization off, besides a
run of the whole flow in the checkout's folder with the randomization off.
All gave the same DEF. Their ids fell into three assignments:

==========================================  ====================  ===============
Tree stage run                              Randomization         Ids
==========================================  ====================  ===============
r16 (checkout folder)                       on                    r17's
r18 (clean clone)                           on                    r18's
copy ``/tmp/cts_a``                         on                    r18's
copy ``clean_v2``                           on                    a third set
copy ``/tmp/cts_b``                         off                   the third set
copy ``clean_v3``                           off                   r17's
whole flow in the checkout folder           off                   r18's
==========================================  ====================  ===============

The randomization of addresses is therefore not the cause, and turning it
off was taken out again (commit b03b25e, after f7b0432). The global-routing
database of the last run has r18's ids, and its detailed routing gave
r18's track assignment (43,914 / 49,405) and first pass (section 5).

5. Where in the tree stage
==========================

Three copies of the tree stage ran with the ids dumped after each step of
the stage's own script (``flow/cts_finish.tcl``): after the tree itself,
after the clock-cell spacing, before and after the setup repair, after the
hold repair and at its end.

========================================================================  ===========  ===========  ===========  =====
Step of the tree stage                                                    cts_a        cts_b        clean_v2     Same?
========================================================================  ===========  ===========  ===========  =====
D0: after the tree and its legalization                                   as others    as others    as others    yes
D1: after the clock-cell spacing and legalization                         as others    as others    as others    yes
D2: before the setup repair (SRAM clock buffers and scan chains done)     as others    as others    as others    yes
D3: after ``repair_timing -setup`` (12 threads, at most 300 iterations)   r18's        third set    third set    no
========================================================================  ===========  ===========  ===========  =====

"As others": the three copies hold equal ids at that step; the last row
names each copy's ids at the end of the stage (section 4). Up to the
setup repair the three copies hold the same ids for every
instance and net. Right after it they differ: in ``clean_v2`` id 53398 is
``rebuffer18546``, in ``cts_a`` it is ``clone18545``. The cells, their
names and their places are the same in all three; only the freed slots
that the repair's new cells and nets take are taken in another order.

A small trial of the same command on the placement database, four runs at
1 thread and four at 12 threads, repeated its ids within each thread count
(the two counts gave different results), so the repair does not differ on
every input.

Three more copies of the tree stage, with the setup repair at 1 thread,
were started to learn whether one thread repeats the ids. The machine was
replaced before they ended, and their dumps were lost with it; that
question has no answer from this run.

6. What it shows
================

The flow stops repeating its database inside the tree stage's setup
repair (``repair_timing -setup`` at 12 threads): the same moves on the
same cells, with the same names, but new cells and nets put into the
database's freed slots in an order that changes from one process to the
next, with or without address-space randomization. The DEF, which writes
by name, shows no difference; the global router repeats whatever ids it is
given; the detailed router walks nets and pins in id order, so its tracks,
and from there every later figure, follow the ids. The clean rebuild r18
happened to take another assignment than r16, which r17 shares.

7. Open
=======

* Whether the setup repair repeats its ids at 1 thread (section 5).
* Whether the global-routing stage's repair and the ECO's repairs, which
  also add cells at 12 threads, can differ in the same way: the five
  global-routing runs of section 4 repeated, but five runs do not show
  that a rarer difference cannot occur.
* The fix. Two ways were named: make the tree stage's repair repeat its
  ids, or give the database ids that depend on its content alone before
  routing, for instance by writing it as DEF and reading it again into a
  new database, whose ids then follow the DEF's order.
