Run 42: repeaters on the derivative's clock trunk
=================================================

Run r41's sign-off failed ``electrical`` on 104 pins over the 0.5 ns slew
limit at ss, most of them on the clock trunk. Commit 84abf27 changed
``flow/clock_trunk.tcl``: a repeater of the trunk cell every 500 um on a
trunk or gate net whose loads lie further away, and a second buffer beside
each write clock pin. ``make LEVEL=rdn_compact final`` then ran in
``build/rdn_compact`` from the tree stage, on run r41's placement, at eight
threads from 15:05.

- Tree stage: 22 repeaters on 14 nets; setup -0.112 ns and hold +0.163 ns
  on placement estimates (run r41: +0.023 and +0.183 ns), 2,302 hold
  buffers.
- Global route: no overflow, and none left by the repairs after it. A trial
  of the same tree stage in a folder of its own gave setup -2.231 ns at ss on
  12 endpoints on global-route parasitics, through a ``buf_2`` in the
  variance window 1 with 2.0 ns of delay, and the pixel input path at
  +0.472 ns.
- Detailed route: no violation, no antenna left.
- Post-route ECO, setup rounds on sign-off's extraction: -1.508 ns at ss
  before them, +0.115 ns after (21 and 8 cells; OpenSTA on the database
  after the rounds with its extraction). Pins over 0.5 ns at ss at that
  point: about 20, two of them on the trunk (bank 6's write clock chain,
  0.52 and 0.55 ns), against about 100 on the trunk in run r41. The
  repeaters did what they were for.
- The ECO's first slew round split 32 nets (49 cells). Its incremental
  global route then dropped the non-default rule of bank 3's gated clock
  net to ease congestion and stopped with GRT-0183 (heap underflow during
  3D maze routing) on ``u_linebuf/net15952``. The run ended there, without a
  final layout.

The tree builder's non-default rules are known to end global routing in
this error: the sign-off command's help on closing (section "sky130hd at
size") reports GRT-0183 on a clock net that went away once the rules were
taken off. ``flow/clock_trunk.tcl``
now takes them off the tree's 21 nets after the tree is built, and run r43
repeats this run with that change.
