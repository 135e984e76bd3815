Detailed routing of changed nets only, tried on the tile
=======================================================

Each round of the top's ECO stage routes every net again in detail (61 to 66 minutes at 12 threads), because
an earlier try to keep the unchanged nets' wires failed on top-25's database (26,291 violations at 40% of the
first iteration, ``flow/elda_rtu/eco.tcl``). This record tries again, on copies of the tile's routed database
of run tile-15 (26,799 nets), at 4 threads, before any change to the ECO stage. The scripts were scratch work
and are not committed; nothing here was run on the top.

Three ECOs were made on copies: 50 cells resized, 30 buffers added and 20 cells moved (171 changed nets); the
same with the buffers on nets of at most six pins (202 nets); and 10 resized, 5 buffers, 7 moved (34 nets). The
wires of the changed nets were removed as ``eco.tcl`` does. Each result was checked for opens against the cells'
pin shapes on the written DEF, for unchanged nets by comparing their routing text with the DEF before routing,
and with ``drt::check_drc`` in a session of its own against the 82 markers that the routing stage's own clean
database already gives there.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 12 10 10

   * - Method
     - Changed nets
     - Pin access + route (s)
     - New markers
     - Opens
     - Kept nets routed again
   * - Full detailed route (the routing stage, 6 threads)
     - all
     - 278 + 1,026
     - 0
     - 0
     - all
   * - ``detailed_route`` with the other nets' wires and guides kept
     - 171
     - 409 + 670
     - 0
     - 0
     - 3
   * - the same
     - 34
     - 345 + 814
     - 0
     - 0
     - 0
   * - the same with the kept nets' guides removed (the earlier try)
     - 171
     - 485 + 620, stopped
     - 9 left after two iterations
     - 0
     - 0
   * - routed nets far from the changed ones taken off the database while routing, then put back
     - 202
     - 407 + 540
     - 0
     - 0
     - 5
   * - the same with custom router steps after the first
     - 202
     - 364 + 436
     - 19 shorts
     - 0
     - 73

In this OpenROAD version a plain ``detailed_route`` keeps the wires of nets that have them and routes only the
nets without wires: the top-25 failure did not come back, and its cause was not found. The time does not follow
the size of the ECO, since pin access covers every distinct cell type and placement (about six minutes on the
tile) and the router's first two iterations visit the whole grid whatever the changed nets are. Taking the far
nets off the database while routing saved 35 to 45% of the routing time and stayed clean; custom steps saved
more but put kept nets into shorts. Routing with ``-no_pin_access`` aborted on cells without pin access, and the
incremental mode of the global router was not needed, since the plain global route on the routed database
routes exactly the nets without wires.

The change that this suggests for ``eco.tcl`` is to keep the unchanged nets' wires and guides and call
``detailed_route`` once. How much of the top's hour a round would save was not measured, since pin access and
the first two passes over the grid stay. It needs a run on the top's routed database, and then the layout is
signed off again.
