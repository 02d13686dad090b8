Hold ECO and port buffers
=========================

The whole run ``signoff-02s`` of the second outline failed on two items. Hold at FF missed by
1.4 ps on one input-port path (``dfi_rddata[128]`` into ``u_syndrome.in_data[128]``) in both modes,
and ``cmd_scrub_ready`` met an AND2 with no buffer between it and the port. The layouts
``route-07`` and ``route-07s`` take both at their cause and add a scripted hold ECO on the routed
database. The netlist, constraints and the base's placement and routing are unchanged.

Port buffer
-----------

The placement stage buffers every port, and its setup repair then took the buffer of
``cmd_scrub_ready`` out in the second outline. After that was mended at placement, the repair after
the clock tree took the new buffer out again. The placement stage now gives a port that meets logic
directly a buffer again and marks that buffer fixed, and placement and the new ECO stage stop when a
signal port meets anything but a buffer or a register. In the base no port lost its buffer, so the
base's placed netlist is byte for byte that of ``route-06``. The check fails on a small case
(``make port-buffers-bad``).

Hold at the ports
-----------------

The router's repair read +5.5 ps on ``dfi_rddata[128]`` where the sign-off read -1.4 ps. Timed in
the router with the sign-off's own parasitics of ``route-06s`` at FF alone, every delay on the path
agreed to 0.05 ps, but the input delay started at 172.8 ps against 165.9 ps in the sign-off. The
constraints give each ``clk`` port its budget from the register nearest the tree's mean arrival
(the sign-off's helper, ``at_mean_arrival``), and the helper's reading in the router picks a
register that lies 6.9 ps later on the fast tree. In the base the same comparison gave 0.9 ps, so
the gap follows the layout.

The new stage ``5_3_eco`` (``flow/eco.tcl``) reads the routed database with both corners loaded,
gives the cuts the platform's via resistances, and moves the minimum input delay of the ``dfi_*``,
``fab_*`` and ``cmd_*`` inputs 8 ps earlier. It then pads only the endpoints short of 2 ps at the
fast corner, in the router's loop of repair, routing and extraction (``tools/eco_repair.tcl``). The
slow corner stays loaded because the same ports start the closest setup paths (``fab_wr_addr`` into
the hazard queue, +23.9 ps in ``signoff-02``). A layout with no endpoint short of the margin is
written unchanged.

A first try padded every endpoint to the repair's own target and put 933 hold buffers into the base
for three endpoints short of the margin. Padding only the ends that miss the margin put in three.

The stage also showed that the final stage's reports had timed the design without wires: the
router keeps extracted parasitics out of timing until they are written and read back. Its reports
on SRAM hold, 40 ps short of the sign-off's, came from that and not from the extraction.
Both stages now read their extraction back.

=====================================  ==============  ==============  ==============
Figure                                 ``route-06s``   ``route-07``    ``route-07s``
=====================================  ==============  ==============  ==============
ports without a buffer                 1               0               0
endpoints short of 2 ps in the ECO     not run         3               0
hold buffers added by the ECO          not run         3               0
setup, router after routing            +27.2 ps        +20.3 ps        +15.7 ps
hold, router after the ECO             +5.5 ps         +2.0 ps (1)     +8.3 ps (1)
setup, sign-off                        +33.2 ps        +23.9 ps        +19.9 ps
hold, sign-off                         -1.4 ps         +6.8 ps         +8.5 ps
=====================================  ==============  ==============  ==============

(1) with the port budgets 8 ps early, as the stage times them.

The sign-off figures of ``route-06s`` come from ``signoff-02s``, and those of ``route-07`` and
``route-07s`` from the whole runs ``signoff-03`` and ``signoff-03s`` (``signoff-03-whole.rst``).
Before those, ``signoff run --only slack,electrical`` on the working checkout with the flow of commit 64d8541 passed both
items on ``route-07s`` and failed only the three pending rows of the old misses, as rows under which
nothing failed any more. The rows were removed.
