grunion_bvh: the claim turn and the timed test pins, laid out from synthesis (trials top-95a and top-95b, run top-95, bank-33)
==============================================================================================================================

Claim turn
----------

The lookup made one claim a cycle and allowed port 1's claim only in a cycle in which port 0 made none. With port 0
missing a new treelet in every request the refill queue stays full, each entry that frees (one a treelet started,
at least 160 fill cycles apart) goes to port 0's claim waiting in the same cycle, and in the cycle after a claim
there is no victim, so port 0 wins again. In the bench's case (port 0 offering 40 new treelets from cycle 0, port 1
one miss at cycle 30 with five more requests on its treelet) port 1's treelet was fetched 41st of 41 and its first
request answered at cycle 6,577.

The lookup now keeps a registered turn (``turn1``). When both ports can claim different treelets, the port with the
turn claims and the turn passes to the other; a shared miss still joins on port 0's claim. The Specification
(Lookup) and the Interface note (Where requests meet) give the bound: at most five other treelets start between a
miss's acceptance and its own first line request.

=====================================================  ========================  ======================
Pairs run, claim turn phases (seed 5)                  lookup of ee12ca9         lookup of 4177473
=====================================================  ========================  ======================
Other treelets ahead of port 1's miss, port 0 streams  38 (BENCH FAIL)           5
Port 1's first request answered at cycle               6,577                     1,297
Other treelets ahead of port 0's miss, port 1 streams  4                         4
Turn order in seven meetings after two core resets     fails in rounds 1, 3, 6   passes
=====================================================  ========================  ======================

The reference model takes the same turn; its test of claims in turn fails on the old model (port 1's treelet 12th of
13) and passes with the turn.

Test pins at the top
--------------------

Both ``scan_en`` and ``test_mode`` were held constant in both modes of the top, so nothing timed them.

Trial top-95a timed ``scan_en`` in ``func`` at the core period with 300 ps outside, as the partition's own
constraints time it. At placement the partitions' pins missed by up to 223.8 ps: they take ``scan_en`` at the
middle of their spine-facing edges, the south pair 330 um from the pin, and as leaves of the spine's tree
``u_bank2/scan_en`` was 448 ps from the pin against the 224 ps that the partition's view leaves. Timing repair
reached -218 ps. Trial top-95b gave the partitions a branch of their own at the port buffer (387 ps to
``u_bank2/scan_en``) and bounded both pins in ``shift`` at one core period like the resets, but the spine's own tree
then reached the response registers' ``SE`` 911 ps after the pin (-19.2 ps). Both trials were stopped at the clock
tree stage.

The requirements ask for the functional and scan shift modes, so scan runs at the shift rate. ``func`` holds both
pins low again, and ``shift`` leaves them free with 300 ps outside on ``clk``, which times the shift and capture
paths, the scan enable tree to every scan flop, clock gate and partition pin, and ``test_mode`` through the
synchronizers' bypass, with hold. On the placement of run top-95 the worst shift path was ``scan_en`` to the APB
chain's ``SE`` (661 ps including the 300 ps, against the 943 ps crossing bound, +230.7 ps).

Run top-95
----------

Runs top-95 and bank-33 in ``runs.csv``. The partition was built from the committed files in the session's build
folder (``make -j2 signoff-bank-build NUM_CORES=4``, the same files as bank-32) and copied into a clone, where the
top was built by ``make -j2 -k signoff-top-build NUM_CORES=4 TOP_THREADS=12`` from synthesis of the new RTL, with the
placement stage of 245e15f. The clock tree stage read a working copy of the function SDC that differed from c208a71
in one comment; the placement that the later make rebuilt from the committed SDC has the same size, and the stamps
kept every later stage.

=====================================  ===========================================  =============================
Stage                                  top-95                                       top-90 (same flow, old RTL)
=====================================  ===========================================  =============================
Placement, worst setup on estimates    -26.2 ps (park table fill data)              not recorded
Global route                           -8.1 ps, TNS -12.9 ps, no overflow           +0.2 ps, no overflow
Detailed route                         9 passes in 54 min 57 s, 25,665 ... 49, 0    17 passes, 0 markers
Swap stage, before (extracted)         -30.1 ps, ``u_lookup/equal`` to              not comparable
                                       ``request_index``
Swap stage, after                      -11.3 ps, ``tu0_rsp_ready`` to               +7.2 ps in sign-off
                                       ``rsp_valid`` (the stage's reference)
Sign-off setup at SS                   +0.4 ps (node outputs), ready inputs +9.3    +7.2 ps
Sign-off hold at FF                    +2.9 ps                                      +4.0 ps
=====================================  ===========================================  =============================

The lookup paths that the claim turn lengthened (``equal`` to ``request_index`` and the skid) came to -30.1 ps on
extraction, and the threshold swap closed them. The stage then read -11.3 ps on the ready input into ``rsp_valid``,
but its session counts the port budgets from another reference register than the sign-off (in the path reports
454.3 ps against 436.7 ps at SS), and the sign-off of the same database meets that path with 9.3 ps to spare.

A response trim (7cf040a, trial top-95r) put an RVT master on the first buffer of the response tap's delay chain,
which moved the response group from 449.6 to 464.7 ps and gave +1.1 ps in the stage's reference. Its sign-off missed
output setup at SS by 11.75 ps on ``tu1_rsp_node[756]`` (17 endpoints), and flat timing by 5.6 ps on the same
output, so the trim was taken out again (e7cf9c8). What stays is a skew trim: the tap report read 100.1 ps of skew at
SS, from the fill rows (useful skew 40 ps early, 381.0 ps) to the second hit-buffer entries behind their gate (30 ps
late, 481.1 ps), and the buffer that drives the latest register takes its SLVT master while the skew is over 95 ps:

.. code-block:: text

   SKEW TRIM 1: skew 100.1 ps at SS, latest u_lookup/g_buffer[0].second_entry[8]$_DFF_P_/CLK
   SKEW TRIM u_lookup_g_buffer_0_second_clk_buffer to BUFx12_ASAP7_75t_SL: setup -11.3 ps, hold 2.9 ps
   SKEW TRIM 2: skew 95.3 ps at SS, latest u_lookup/g_buffer[0].second_entry[8]$_DFF_P_/CLK

With 300 ps outside for the test pins in ``shift``, flat timing read -204.6 ps at SS on ``scan_en`` into the APB
chain's ``SE`` pins: the budget counts from the mean clock arrival (442.9 ps), which the clk-to-pclk crossing bound,
taken without clock latency, counts too. The pins now keep 50 ps (0ae28b9); the sign-off's port check wants a
budget above zero. With test pins free in ``shift`` the crossing check searched that mode and found the reset pins'
166 crossings through the synchronizers' bypass, now listed as scheme other for ``shift``.

Sign-off and the own checks
---------------------------

``signoff run signoff/grunion_bvh.toml -j 10 --record`` on the layout of e7cf9c8 with the bench and constraints of
0ae28b9 reads SIGNOFF OPEN with 25 groups passed, open only on pending rows (ir, electrical, levels, goals), as
top-92 did. The partition's bank-33 reads SIGNOFF OPEN with 27 groups passed, open on its die-area goal.

==============================  ========================  ========================
Figure                          top-95                    top-92 (= top-90)
==============================  ========================  ========================
Setup, func, SS                 +0.4 ps                   +7.2 ps
Setup, shift, SS                +54.5 ps                  (test pins constant)
Hold, FF                        +2.9 ps                   +4.0 ps
Clock slew, TT                  38.9 ps                   45.1 ps
Port skew, SS                   45.8 ps (limit 47.2)      31.6 ps
Tap report skew, SS / FF        95.3 / 69.7 ps            95.4 / 68.2 ps
Flat timing, SS func / shift    +1.1 / +48.6 ps           +0.5 ps / not recorded here
Slew over 320 ps, SS            165 pins, 543.3 ps        179 pins, 538.9 ps
IR at the lumped terminals      5.14% / 5.53%             5.14% / 5.53%
Power, TT                       164.4 mW                  164.3 mW
Cells, area                     56,460, 7,758.1 um2       56,337, 7,749.2 um2
Mutants                         27 of 30, 20 of 20        26 of 30, 20 of 20
Exceptions                      16 over 802 endpoints     17 over 541 (top-61)
==============================  ========================  ========================

The own checks pass but the partition's utilization (46.4%, pending). Flat timing passes on all four reports. The
port slack at SS (``scripts/port_slack.py``) is +9.3 ps on the traversal inputs and +0.4 ps on the node outputs, so
the traversal units' clock has 0.4 ps of tolerance early at SS.

Not done or not judged here: the partition was not rebuilt from a clean checkout in this session's clone but copied
from the session's own build of the same files; no make from a clean checkout has built top-95; the Murphi models
were not changed for the claim turn; the clock tree's response group came early on extraction (449.6 ps against a
placement target 30 ps after the spine's groups), which this run measured and did not mend.
