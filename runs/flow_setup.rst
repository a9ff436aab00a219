Technology set-up: a platform pattern dropped from the don't-use list
=====================================================================

The don't-use list reaches the flow as ``DONT_USE_CELLS`` on make's command
line, where it replaces the platform's own value. A list that lost one of the
platform's patterns would therefore free those cells in every stage without a
message. ``flow/tech_setup.tcl`` built the list from the platform's
``config.mk`` and then checked that every pattern it had read was in the
list. That check compared the list with itself and could not fail.

The script was run on a copy of the kit's ``config.mk`` (in the build folder,
with the kit's ``lib/`` linked beside it) from which ``*xp*_ASAP7*`` was
removed, as one might do to free the HB delay cells for hold repair::

  < export DONT_USE_CELLS          = *x1p*_ASAP7* *xp*_ASAP7*
  > export DONT_USE_CELLS          = *x1p*_ASAP7*

Before the fix the script wrote the shortened list and exited 0::

  tech_setup: 606 cells, 8 don't-use patterns, 10 clock buffers, 13 clock inverters
  export DONT_USE_CELLS = *x1p*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*

Fix
---

The script now reads back what it wrote (``tech.mk`` for the flow and
``dont_use.txt`` for synthesis) and holds both to the don't-use list of the
kit that the flow runs with, ``$FLOW_HOME/platforms/asap7/config.mk``, as make
itself evaluates it. The flow's make is never given ``PLATFORM_DIR``, so this
is the kit that every layout stage reads. The evaluation runs without
``MAKEFLAGS``, because a calling make passes its command-line variables down
in it: with ``DONT_USE_CELLS=bogus`` in ``MAKEFLAGS`` the kit's list read back
as ``bogus``. On a miss the script deletes the three files that it wrote, so
that make cannot include a stale list, and exits 1. On the same copy::

  tech_setup: the list drops the installed kit's *xp*_ASAP7* (flow), *xp*_ASAP7* (synthesis); nothing is left in build/flow_setup/after

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - installed kit
     - 9 patterns, exit 0
     - 9 patterns, exit 0; ``tech.mk``, ``dont_use.txt`` and ``clock_cells.txt`` identical to the design of record's
   * - copy without ``*xp*_ASAP7*``
     - 8 patterns written, exit 0
     - refused, no file left, exit 1
   * - installed kit, ``make tech DONT_USE_CELLS=bogus``
     - not tried
     - 9 patterns, exit 0, files identical to the design of record's

Not checked
-----------

The refusal covers the don't-use list only. The clock buffer list is made from
the cells that the list leaves free, so it cannot name a barred cell, but
nothing compares it with a reference list.
