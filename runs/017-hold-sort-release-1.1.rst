Run 017: hold buffers of release 1.1, sorted
============================================

Release 1.2 is to carry at most 4,000 hold buffers, under 300 of them at
macro inputs, against release 1.1's 8,386. Before any hold change we sorted
release 1.1's buffers with ``make hold-sort`` on its routed block (the ECO
layout of run 016, rebuilt byte for byte from commit bd343fd), one session per
mode and corner with the routed parasitics. A buffer's class is the kind of
pin that its chain ends at, and its binding mode and corner are those where
the slack at the chain's ends is least. The slack "without" is the slack less
the chain's own delay at that corner.

::

  path kind       SS func  SS shift  FF func  FF shift  FF both  total
  macro wd              0         0        0         0    2,802  2,802
  macro addr            0         0        0         0      625    625
  macro ce              0         0        0         0       78     78
  macro we              0         0        0         0       76     76
  scan input            0         0        0         0    3,265  3,265
  register input        0         0        0         0    1,099  1,099
  other                 0         0        0         0      441    441
  total                 0         0        0         0    8,386  8,386

  path kind       chains  buffers  worst without  median without  not needed  for 0 ps  for 15 ps
  macro wd         2,394    2,802          -46.9           -11.3         671     1,905      2,559
  macro addr         366      625          -50.4           -35.3          24       522        617
  macro ce            47       78          -46.2           -31.5           4        63         76
  macro we            45       76          -50.3           -35.8           2        66         76
  scan input       3,218    3,265          -11.2           +12.0       3,182        36      3,073
  register input     832    1,099          -19.2           +13.8         653       181        550
  other              291      441          -28.3           +20.9         233        63        107

Every buffer binds at FF, and the two modes give the same slack, because no
cell's hold check depends on ``scan_en``. Two classes carry almost all of the
buffers, each with its own cause:

* Macro inputs (3,581). The macros are clocked 77 to 104 ps (SS) and 39 to
  54 ps (FF) after the registers that feed them, and their view asks 50 ps of
  hold on every pin. Balancing alone would leave about 60 ps to find at FF.
  Fix: clock every macro ahead of its feeding registers (specification,
  section Clock tree).
* Scan inputs (3,265). Only 36 of these buffers are needed for 0 ps; 3,182 of
  the 3,218 chains would meet hold without them, and they stand for the
  routed repair's 15 ps aim alone. Fix: the aim follows the specification's
  +5 ps at sign-off.

The same sessions gave the figures of the lead window in the specification:
the fastest feeding flop's clock-to-output at FF is 26.6 ps and its shortest
wire 4.9 ps, the shortest read path 23.2 ps at SS, and the largest hold of a
capturing flop 9.2 ps at SS. ``make macro-lead`` fails on this block with 168
faults (84 leads outside the window, 84 macros without a gate), as it must;
``make hold-sort`` fails on 8,386 buffers and 3,581 at macro inputs.

The same sort on the first build of main with ECO 1 in the source (commit
c34e38c, before any change of the clock plan) counted 8,541, of which 3,770
were at macro inputs and 3,179 at scan inputs.
