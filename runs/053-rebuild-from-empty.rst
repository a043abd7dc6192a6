053: a rebuild from an empty ``build/``: the engine signed off, the top not finished
===================================================================================

Until this run, the build that main signed off was never a rebuild: the
engine's stages to placement came from the release build, its later stages
from runs 048 and 050, and the top's from runs 050 and 051, each found up
to date by its content stamp (run 051). This run made both levels again
from committed files, with ``build/`` pointing at an empty folder under the
build cache, at b518cca (the stage inputs of every later commit of this
run are the same, except the engine's views, below), by the build step of
``make signoff`` (``make -j2 engine top``; the rest of ``make signoff`` was
stopped and its steps run by hand, so that the engine's signoff could run
beside the top's build). Eight threads for each level, as the Makefile
pins them.

The build did not repeat byte for byte
--------------------------------------

Every stage stamp was compared with the signed-off build's (a stamp holds
the checksum of the stage's inputs, the previous stage's database among
them):

- Engine: synthesis, floorplan and placement wrote the same files. The
  clock-tree stage, from the same inputs, did not: its log is equal line
  for line up to the first ``detailed_placement`` after the tree, whose
  total displacement reads 3,355.7 um against 3,355.2 um; worst setup
  after the stage is the same (-7.9 ps), total negative slack -17.9 ps
  against -22.8 ps.
- Top: synthesis and floorplan wrote the same files; placement mirrored
  39,834 instances against 39,833. A second run of the top's placement on
  the same floorplan database (outside ``build/``, 8 threads) mirrored
  39,833 and wrote a third DEF: three runs of the same inputs on this
  machine, three results, which differ in the orientation of three or four
  cells (``wire1311``, ``wire1312``, ``wire1405``, ``wire1406`` among them).
  The top's later figures were equal to run 051's up to its second ECO
  round (global route -69.6 ps, rounds starting at -119.5 and -84.9 ps).

So a stage of the flow does not repeat exactly from the same inputs, even
at a fixed thread count; the placer's mirroring and legalisation are where
it was seen. The flow was not changed for it.

Engine (from the empty folder)
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 048 with run 050's flavour stage
     - This run
   * - placement
     - -17.1 ps setup, -16.7 ps hold
     - the same
   * - clock tree
     - -7.9 / +7.5 ps
     - the same (total -17.9 against -22.8 ps)
   * - global route
     - -35.0 ps, no overflow
     - -5.6 ps, no overflow
   * - detailed route
     - 3 violations
     - 2 violations
   * - ECO rounds, at each start
     - -59.5, -121.0, -17.1 ps
     - -52.8, -116.5, -43.6 ps
   * - flavour stage
     - -0.1 -> +1.6 ps, 2 swaps
     - -1.8 -> +0.9 ps, 1 swap (``u_rowbuf.read_taps[217]``'s driver
       BUFx3 L to SL, -1.8 -> 9.3 ps); fast hold alone 9.9 ps
   * - final
     - +1.6 / +10.0 ps, 163,671 instances
     - +0.9 / +10.0 ps, 163,681 instances, SLVT 19.6%

The engine took about 94 minutes from synthesis to its views, beside the
top. Its views differ from the committed ones: insertion 404.4, 303.6 and
246.6 ps (slow, typical, fast) against 406.6, 305.2 and 248.1 ps, the
Liberty arcs by as much, and the abstract's obstruction edge by 6 nm on
each layer. The engine's ``rebuilt`` check holds the committed views to
the built ones, and the top's ``levels`` check needs that run to pass, so
a top built on the old views could not be signed off with this engine.

The top, first built beside the engine on the committed views (as ``make
signoff`` then did), was stopped in its second ECO round. The new views
were handed off (``make handoff``, c99010c) and the top rebuilt on them
from its floorplan. ``make signoff`` now builds the engine, hands its
views off, and then builds the top (7cf4971); where the engine repeats,
the hand-off changes nothing and the top's stamps stay.

Engine sign-off
---------------

``signoff run signoff/fme_engine.toml --record -j 6`` (views of c99010c):
SIGNOFF PASS, 29 checks; setup +0.9 ps, hold +9.9 ps; the rebuilt check
passes (4 of 4); ``runs/signoff.csv`` holds the figures (58302ea).

Top on the new views (from its floorplan, not finished)
--------------------------------------------------------

The top's stages to the detailed route wrote the same figures as run 051
(placement -1.2 ps, tree -3.6/+2.2 ps, global route -69.6 ps with no
overflow, detailed route 0 violations); the worst paths at those stages
lie in ``u_cache`` and do not cross an engine.

Its first ECO round started at -125.3 ps (run 051: -119.5), sized 212
cells, added 890 (330 hold delay cells in shift among them) and routed
2,250 nets again (15 minutes, 0 violations, two pins without access
points routed again). The second round then started at **-1,002.4 ps**
(run 051: -84.9). The path, read on the round's extracted wires (slow,
func): ``u_cache.request_key[17]`` to ``u_cache.hit_vector[38]`` through
``_140288_``, a BUFx2 whose net ``_074274_`` carries 148.7 fF to 9 loads,
with 950 ps of wire delay and 2,845 ps of slew at ``_141188_/B2``. The
round's extraction gives that net 141 fF and 22.4 kOhm over 152 resistor
segments, where its loads lie within a box of about 9 by 100 um: the
round routed it as a long detour. In run 051 the round's slew repair had
put ``_141188_/B2`` behind its repeater on that net (``eco_repeater11709``,
listed at 315.5 ps); in this run the repeater (``eco_repeater11814``) took
two other loads and left ``_141188_/B2``, 100 um from the driver, on the
BUFx2. The route was not drawn. The round sizes the drivers on
that path (``_140288_`` BUFx2 to BUFx24: -971.6 to -786.5 ps on the
estimate of the unrouted change), and routes the nets of every resized
cell again.

The second round sized 386 cells, added 111 and routed 1,353 nets again
(14 minutes, 2 violations left to the next round); the third round then
started at -104.3 ps (run 051: -20.5 ps): that path was mended, and the
top stood 84 ps behind run 051 at the same point. The run was stopped in the
third round, when the session's work had to land: the further rounds
(``flow/eco_more.sh``, up to three while setup stays below zero), the
flavour stage and the top's signoff need about two hours more.

Probes on run 051's top (main's signed-off build)
--------------------------------------------------

Three items that run 051 left untraced, read on its final database and
parasitics (slow, func) while the rebuild ran:

- ``clkbuf_10_592__f_clk_regs/A`` (84.8 ps): its net from the BUFx16f
  ``clkbuf_7_74_0_clk_regs_split_1`` is routed over 78.8 um (36.8 um on
  M6, 40.6 um on M7, 1.4 um below) for loads that a 41 um tree would
  reach (three within 8 um of the driver, this one 32.7 um away); no
  non-default rule. The route is about twice the length that a tree of
  its loads needs, and its 26.9 fF goes with that length.
- ``clkbuf_1_0_0_clk_regs/A`` (64.1 ps): a BUFx12 (``clkbuf_0_clk_regs``)
  drives two BUFx16f 35 um north and 35 um south of it over 60.8 um of
  wire; ``size_clock_drivers`` at the tree stage did not size it, as the
  estimate stayed under its 50 ps.
- ``spine_cand_valid[1]`` (61 ps after the other port registers of its
  engine): its leaf split buffer (BUFx4, 8 loads) is reached through a
  repeater (``clock_leaf_split_32_repeater_1``, 25 um from its leaf buffer)
  below a node split (``clkbuf_7_19_0_clk_regs_split_0``): two stages of
  about 32 ps each that ``spine_src_valid[1]``'s path does not have. The
  third attempt's slew buffers add depth that the balance does not take
  back.

Main after this run
-------------------

The top could not finish its rounds and signoff within the session, so
main keeps the engine views of runs 048 and 050 and the build that
3075c7b signed off (runs 048, 050 and 051); the rebuilt engine's views
(c99010c) and its ``--record`` figures (58302ea) were taken off main again
and kept on the local branch ``rebuild-053`` (patches under the build
cache, ``s14/patches``), with the rebuild's folder ``build14``. A later
session continues there: ``make top`` on that branch with ``build/`` at
that folder runs the ECO stage again from the routed top (the stage was
stopped inside its rounds, so they start again), then the rest.

What this run shows
-------------------

- ``make`` from committed files rebuilds the engine to SIGNOFF PASS
  (29 checks), with figures close to the signed-off build's.
- It does not rebuild it byte for byte, so the committed engine views of
  one build do not serve another. ``make signoff`` now builds the engine,
  hands its views off and builds the top after them (7cf4971), where it
  built both levels side by side.
- The top's ECO rounds can break a path by hundreds of picoseconds on one
  net that a round routed again (here -1,002.4 ps after round 1); the
  next round mended it by sizing and routing again (the third round
  started at -104.3 ps). Whether the further rounds close this top was not
  seen within the session.
- The project's own checks were not run on the rebuild: they judge the
  unit, whose top was not finished.
