r15: configuration gates beside their slice gates, and hold one corner at a time
================================================================================

r15 starts from r14's placement (commit 30ed2c6, same placement stages) and
runs the tree, its repair, the new hold stage and global routing with the
changes of commit 283181b. The tree and its repair ran on eight threads, the
global route on eight. It was stopped after global routing, since its first
route left overflows; r16 takes its hold-stage database on from there.

What changed and why
--------------------

Three faults were read off r14's tree (``cts_hold.rpt`` and the clock
latencies by clock, one corner loaded at a time):

* The tree builder balances each copy of the configuration clock gate as if
  it were a flop with nothing below it. In slice 1 it put six delay buffers
  between the slice gate and the tree that feeds both the slice's functional
  gates and the copy, so the clk_cfg registers saw 665.7 ps at SS, those
  behind the copy in slice 0 524.5 ps, and clk_core 475 ps. The slice balance
  counted the clk_cfg registers in slice 1's mean and pushed every other
  slice up to it (67 balance buffers).
* With SS and FF loaded in one session, OpenSTA gives clk_cfg, which is
  divided from clk_core by the configuration gate, the SS latency up to that
  gate at FF as well. The same hold path into ``axi_rdata[28]`` read
  -374.2 ps with both corners loaded, -118.1 ps at FF alone and -199.4 ps at
  SS alone. Sign-off judges one corner at a time; the flow repaired the
  mixed figure, which is most of the 11,800 hold buffers of r11.
* The macros saw their clock at 490 to 512 ps against a flop mean of 475, late
  for the worst setup path (tag map 7 into ``merge_oldest[0]``) and for the
  hold of the macros' write inputs.

The fixes (``flow/cts_repair.tcl``, ``flow/cts_balance.tcl``,
``flow/cts.tcl``, ``flow/hold.tcl``): each configuration gate copy gets a
BUFx4 beside its slice gate and the delay buffers on its old path go; the
slice means leave the clk_cfg registers out, and each copy is balanced on its
own; the macro clock buffers are fed one tree level higher; hold is a stage
of its own before global routing.

A first trial connected the copies straight to the slice gate's output. The
long wire on that ICGx1 output slowed all of slice 1 by about 48 ps, hence
the feed buffer. A first trial of the hold stage repaired hold at FF alone
and then at SS alone. FF needed 3,554 instances, but could not see SS setup:
HB4xp67 hold buffers, 175 ps at SS where FF needed about 30, took SS setup
from -12.6 to -118.2 ps on the state macros' write enables and on
``n_req_valid``. The stage now repairs every path but clk_cfg's with both
corners loaded, and clk_cfg's paths at FF and then at SS alone, with the
hold buffers barred where SS is not loaded.

Results at SS on placement parasitics
-------------------------------------

=============================================== =============== ===============
                                                r14             r15
=============================================== =============== ===============
setup after the tree and its repair (ps)        -72.7           -12.6
TNS after the tree and its repair (ps)          -747.8          -52.6
flop mean latency (ps)                          about 475       434.2
slice means (ps)                                464.5 to 483.0  424.2 to 448.1
slice balance buffers                           67              10
delay buffers from the tree builder             56              50
clk_cfg registers behind slice 0's / 1's copy   524.5 / 665.7   476.1 / 507.0
macro clock pins (ps)                           489.8 to 511.7  415.1 to 445.6
north port registers (ps), mean                 437.4 to 490.0, 398.7 to 451.6,
                                                469.9           430.1
south port registers (ps), mean                 458.9 to 491.0, 423.1 to 466.2,
                                                474.2           437.5
=============================================== =============== ===============

The r14 column of clk_cfg latencies was read with SS alone loaded; the r14
flow report counted those registers in the slices.

The hold stage (``hold_*.txt``):

================================ ========== ============== ==================
session                          instances  hold before    SS setup after
                                 added      (ps)           (ps)
================================ ========== ============== ==================
all but clk_cfg, SS and FF       3,349      -89.8          -14.5
clk_cfg's paths, FF alone        342        -68.3          (not loaded)
clk_cfg's paths, SS alone        0          +17.0          -14.5
================================ ========== ============== ==================

So hold takes 3,691 instances where r11 put in about 11,800, and SS setup
stays at -14.5 ps. The repair's own count for the first session is 1,550
hold buffers; the instance count also holds the other cells that its
passes add.

Global route
------------

The first global route, with a sixth of M4 to M7 held back, left 42
overflows (M2 9, M3 2, M4 10, M5 2, M6 18, M7 1), in 35 grid cells, each over
by one to three tracks: a row along the south edge of the west dependents
macro's halo (y 53.0 um, x 120 to 128 um), a cluster at x 131 um, y 32 to
36 um, and a few at x 182 to 192 um. r11 left 802.

.. image:: img/r15_congestion.png

After the repairs on the routes, a session of its own on ``grt.odb`` read
setup at -706.5 ps (TNS -153,597.7 ps) and hold at +10.0 ps, with 86,625
instances. The stage's own report was lost: the script was changed on disk
while the session ran, and the session stopped with STA-0341 after it had
written the database. Its paths were not read and the run was not followed
further. A trial on the same hold-stage database with a tenth of M4 to M7
held back routed with no overflow, and r16 uses that.
