Flat timing of both levels
==========================

``make flat-top`` times ``mop_top`` with its four partitions as routed
netlists, each level with the parasitics that the sign-off command
extracted from its final database (``build/signoff/mop_top`` from the top's
full run at commit 6ccb685, ``build/signoff/mop_part`` from the partition's
run at commit 1dac290). Each mode and corner runs in a session of its own,
and the corners are now SS, TT and FF. The run below used
``make flat-top TOP_FLAT=build/flat`` with the mode constraints of commit
bfa4ada and the script and make include of this record. Its logs and reports are in ``build/flat``.

Unannotated drivers
-------------------

The first run reported 948 drivers without parasitics in every mode. All
948 have no load, so the router left them no wire and the extraction wrote
no net for them:

==============================================  =====
Driver                                          Count
==============================================  =====
Unused carry outputs (CON) of adder cells,      764
four partitions
Unused carry outputs (CON) in the spine         164
Unread inputs ``apb_pwdata[31:13]``             19
Clock leaf buffer ``clkbuf_leaf_6__5364_``      1
with no sink
==============================================  =====

The netlist and the SPEF of each level come from the same database, every
net of each SPEF is found in the linked netlist, and the nets that cross a
partition's edge carry both levels' wire (``net10599``, which feeds
``lw_data[179]`` of two partitions, has 39.03 fF from the top and 0.46 fF
inside each partition, and 39.96 fF in the flat session). The check now
counts a driver without parasitics only where its net has a load, and
fails on any such driver and on any partly annotated one. The others are
listed as unloaded in ``MODE_CORNER.unannotated``.

Port budgets
------------

The old script failed func at SS on setup (-63.6 ps at ``ro_data[50]``)
and on hold (-55.3 ps). Both came from the port budgets. The SDC counts
them from the register nearest the mean clock arrival, and in the flat
session that mean took in the partitions' 49,104 registers, which the
top's own sign-off leaves out. At SS the top's 3,463 registers average
682.8 ps and the partitions' 623.7 ps, so the reference moved 55 ps
earlier. The script now disables the partitions' clock inputs while the SDC
is read, so the reference is the top's own (``u_bist_seq.part_sig_q[101]``
at SS, as in the top's sign-off), and enables them again before timing.
The SPEFs are read again after the SDC, since its port loads come after the
first read. On these databases the second read changed no figure.

The partitions' BIST select is no longer held by case analysis, so func
and bist also time the select paths. The two modes give the same figures,
as their SDCs now differ only in comments.

Results
-------

Slack in ps, before (old script, two corners) and after:

=======  ======  ==============  ==============  ==============  ===========
Mode     Corner  Setup before    Setup after     Hold before     Hold after
                                 (TNS)                           (TNS)
=======  ======  ==============  ==============  ==============  ===========
func     SS      -63.6           +1.5 (0)        -55.3           +0.2 (0)
func     TT      not run         +155.1 (0)      not run         -2.3 (-5.5)
func     FF      +213.3          +213.3 (0)      -30.0           -10.2 (-963.1)
bist     SS      -63.6           +1.5 (0)        -55.3           +0.2 (0)
bist     TT      not run         +155.1 (0)      not run         -2.3 (-5.5)
bist     FF      +213.3          +213.3 (0)      -30.0           -10.2 (-963.1)
shift    SS      +4811.4         +4768.2 (0)     -308.1          -351.3 (-12223.0)
shift    TT      not run         +5138.5 (0)     not run         -260.4 (-12518.4)
shift    FF      +5358.8         +5346.9 (0)     -197.9          -209.8 (-14109.7)
capture  SS      +4811.4         +4768.2 (0)     -308.1          -351.3 (-12223.0)
capture  TT      not run         +5138.5 (0)     not run         -260.4 (-12518.4)
capture  FF      +5358.8         +5346.9 (0)     -197.9          -209.8 (-14109.7)
=======  ======  ==============  ==============  ==============  ===========

Every session reports 0 unannotated and 0 partly annotated drivers (948
before), and 948 unloaded ones. The target still fails, in every mode but
at SS in func and bist.

Failing paths
-------------

Every failing path starts and ends in the top. None passes through a
partition pin:

- Lane-write inputs into ``u_input`` (``lw_data[442]`` to
  ``u_input.beat_data[442]``, -10.2 ps at FF in func, -24.0 ps in shift),
  and ``scan_in[194]`` into ``u_alloc.drained[0]``. The top's own sign-off
  misses the same inputs (-8.3 ps at FF).
- In shift and capture, the outputs ``apb_prdata``, ``apb_pready``,
  ``apb_pslverr`` and ``scan_out[205]`` (-351.3 ps at SS). They launch from
  the APB tree at about 200 ps, and their budget counts from the mean of
  both trees, which the core tree dominates at about 740 ps. The top's own
  sign-off reports -256.8 ps there.

The boundary paths agree with the partition's Liberty views. With the views
in place of the netlists, the same sessions give these worst paths through
the partition pins (func, slack in ps):

=====================================================  ======  =====  =====
Path                                                   Corner  Views  Flat
=====================================================  ======  =====  =====
``u_part1/dr_data[284]`` to ``u_ring_write``, setup    SS      47.5   56.3
``u_part0/bist_sig[31]`` to ``u_bist_seq``, hold       SS      73.2   69.0
``scan_in[0]`` into ``u_part0``, hold                  SS      70.9   76.1
``scan_out[186]`` from ``u_part3``, setup              FF      252.7  254.1
``u_part0/bist_sig[31]`` to ``u_bist_seq``, hold       FF      39.0   37.7
``scan_in[96]`` into ``u_part2``, hold                 FF      11.7   14.1
=====================================================  ======  =====  =====

The slow view's arc from ``clk`` to ``dr_data[284]`` is 515.7 ps, against
503.0 ps from the clock pin to that pin in the flat session. Its clock tree
arcs (165 ps to 333 ps at SS) bracket the partitions' own insertion, about
293 ps on average. On these paths the views are up to 9 ps pessimistic
on setup and up to 4.2 ps optimistic on hold, and every boundary path keeps
at least 11.7 ps, so neither the budget split, the model nor the tree
needs a change for these databases. The 4.2 ps that the views give away on
hold at the partition outputs must stay inside the partition's own hold
margin.

Note also that the timer used here takes the reference register's early
arrival, with reconvergence credit, for an output's setup, and its late
arrival for an output's hold. The sign-off timer takes the late arrival for
setup and the early one for hold. For the same top and views, ``ro_data[50]``
reads +1.5 ps here and +50.0 ps at sign-off, and ``apb_prdata[9]`` in
shift reads -351.3 ps against -256.8 ps. Flat figures at output ports are
therefore pessimistic by up to the spread between the reference register's
early and late arrival (639.3 to 743.0 ps for ``u_ring_write.side_slot[1]``
on the test clock at SS, 636.9 to 727.6 ps for
``u_bist_seq.part_sig_q[101]`` on the core clock).

Checks that fail
----------------

Each input below was made in ``build/flat/bad`` and run with
``make flat-top TOP_FLAT=build/flat/bad``:

::

  # partition SPEF cut at 40 MB, and no TT.spef
  flat func SS FAIL no result
  [ERROR STA-1670] build/flat/bad/mop_part/parasitics/SS.spef line 1381112, syntax error at the end of the file.
  flat func TT FAIL build/flat/bad/mop_part/parasitics/TT.spef is missing

  # partition SPEF without the net of lw_data[179]
  flat func SS FAIL 0 loaded drivers without parasitics, 2 partly annotated (first: rebuffer10599/Y)

  # top SPEF without the net of lw_data[493], and a mode with no SDC
  flat func SS FAIL 1 loaded drivers without parasitics, 0 partly annotated (first: lw_data[493])
  flat scan SS FAIL no constraints for mode scan (constraints/mop_top/scan.sdc)

Each of these made the target fail.

Final layouts
-------------

On the partition of commit a2168b9 (``build/signoff/mop_part_r2``) and the
top of commit 238e301 (``build/signoff/mop_top``), ``make flat-top
TOP_FLAT=build/budgets/flat TOP_FLAT_PART=build/signoff/mop_part_r2`` passes
every mode at every corner, with every loaded driver annotated:

=================  ================  ================  ================
Mode               SS setup / hold   TT setup / hold   FF setup / hold
=================  ================  ================  ================
func, bist         +16.9 / +19.7     +173.2 / +12.0    +230.3 / +6.8
shift, capture     +4958.9 / +19.7   +5273.6 / +12.0   +5449.7 / +3.5
=================  ================  ================  ================

The worst paths lie inside the top, as at the top's own sign-off. Every
partition port group meets in func at SS and FF; the tightest are the drain
data of ``u_part2`` (+23.0 ps setup at SS) and ``u_part1`` (+24.5 ps), whose
top side takes about 683 ps of the cycle, so the partition must not use
more of its 463 ps there than it does now (``make port-budgets``, Partition
port budgets in ``doc/interface.rst``). 959 drivers have no load, as above,
and no clock buffer is among them.

Not checked
-----------

The figures of the first part hold for the older layouts only. The SRAM model is typical-only, so every figure is an
estimate. Recovery, removal and pulse width are not reported by the script.
