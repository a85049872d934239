Top: routing a metal-only ECO with the upper layers frozen
=========================================================

A specification change after release is to be made on the routed top as a
metal-only ECO: spare gates are reconnected, no cell is added, removed or
moved, and only M1 to M4 with the cuts V1 to V3 may change. Every other layer
(V4 to V9, M5 to M9, Pad) is frozen, and every net that the ECO does not
reconnect keeps its wiring on every layer. The router on its own moves
neighbouring wires and clock trunks to make room, so the method here holds
them by construction and proves it afterwards.

The change itself is not written yet, and release 1.5's top has no spare
gates, so the method was developed on a stand-in edit
(``tests/cases/eco1_swap.tcl``): the like inputs of three spine gates near
the south edge swap nets (``u_regs._0353_`` A and B, ``u_regs._0357_`` A and
B, ``u_regs._0614_`` A and B). The logic stays the same, and six nets need new
wiring, all of them on M1 to M3 before the edit. The start is release 1.5's
final DEF of the ``eco`` variant.

Method
------

``make eco1-top`` (``flow/mop_top/eco_route.tcl``, one session a step):

1. Patch. The router reads the base DEF, applies the edit script, and
   collects every net whose pins changed. Each loses its wiring, and the
   patched DEF and the list of nets are written. A changed net with wiring
   on a frozen layer stops the ECO, because removing that wiring would
   change the frozen mask.
2. Route. A session from the patched DEF makes every other net special,
   copies its wiring into special wires and detaches its regular wiring.
   The routers take special wires as obstacles and never move them. The
   changed nets are routed on M2 to M4 (pins on M1 are reached through V1),
   then the held nets become regular again with their own wiring
   reattached, so no DEF text is spliced. The step fails on any violation
   of the detailed router, on new wiring above M4, on an unrouted net and on
   an antenna violation of a changed net.
3. Database. The router writes the variant's ``6_1_fill.odb`` from the
   routed DEF, with the supply connection rules and the layout tool's
   settings that the flow's databases keep.
4. The flow's final stage and GDS merge as the variant ``eco1``, then
   ``scripts/frozen_layers.py`` compares the final DEF with the base DEF.

The detailed route of step 2 runs in OpenROAD, because the layout tool's
router counts the special copies themselves as violations (44,370 among the
held nets, none on the changed ones); ``tools/README.rst`` has the messages.
Routing M1 to M4 instead of M2 to M4 also routed clean and put no wire on M1.

Results
-------

======================================  ===============
Step                                    Wall time
======================================  ===============
patch (read, edits, patched DEF)        0.7 s
route: read patched DEF                 1.7 s
route: hold 28,536 nets, 749,334 shapes 6.5 s
route: global route, 6 nets             0.9 s
route: detailed route                   10.7 s
route session in all                    27.7 s
database                                0.5 s
final stage                             4.5 s
GDS merge                               13.1 s
frozen-layer comparison                 31 s
``make eco1-top`` in all                75 s
======================================  ===============

Lines from the route log and the comparison::

  eco_route held 28536 nets with 749334 shapes
  [INFO DRT-0199]   Number of violations = 0.
  eco_route violations 0
  cells added: 0 / removed: 0 / moved: 0 / resized: 0
  pins changed: 0
  special nets changed: 0
  nets reconnected: 6
  nets rerouted: 6
  FROZEN LAYERS PASS

The rerouted nets are ``_2105_``, ``u_regs._0043_``, ``u_regs._0044_``,
``u_regs._0047_``, ``u_regs._0048_`` and ``u_regs._0049_``, each on M1 to M3
with V1 and V2 before and after. The final netlist differs from the base's
in the six swapped pins alone.

The sign-off command's own ``frozen`` and ``routing`` checks ran on the
variant's final DEF and GDS with a ``[frozen]`` table (start: the base DEF;
keep: base layers, pins, pin order, ports, outline, clock tree; layers: V4 to
V9, M5 to M9, Pad)::

  PASS  frozen       18 of 18 items passed, 86 s
  PASS  routing      6 of 6 items passed, 151 s
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
  routing: 0 of 28542 signal nets open, 0 violations, 0 shorts

``make eco1-frozen-probe`` moves one M5 wire of a net that the ECO did not
touch by 36 nm, then one cell by a site, and the comparison fails on each::

  FAIL net _0002_ changed on M5, but its pins did not
  FAIL 1 cells moved

Not checked
-----------

The stand-in changes no function, so timing, equivalence, DRC and LVS of the
variant were not run. Six short nets in an open part of the spine say
little about a change that crosses a crowded region with every neighbour
fixed; should the detailed router leave a violation there, the route step
stops. The ECO's own sign-off configuration is still to be written with the
real change.

On the 1.6 base
---------------

ECO 1 itself (``runs/eco1.rst``) found two gaps in the method above. A DEF
rectangle patch of a held net (``RECT`` after a point) is not among the
shapes of the wire's paths, so it was not held, and the router could place
a changed net over it. The route step now reads every patch of the held
nets from the DEF's text and adds it to their special wiring (86,637 on
the 1.6 top). And ECO 1's cone spans both lanes, so its route opens M1 to
M6 (``TOP_ECO1_TOP_LAYER``), with the frozen comparison and the sign-off
configuration opened to match.
