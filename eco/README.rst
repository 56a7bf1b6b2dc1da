Functional ECO of release 1.1
=============================

Release 1.1 added the NO_MATCHES counter (0x0024) as a functional ECO on the
routed release 1.0 database. Since release 1.2 the counter is part of rtl/,
tb/ and model/ and the block is laid out from the RTL, so the current flow,
``make`` and CI use none of these files. They are kept as they ran.

They run at commit 66077c7 (release 1.1), where they stand at the paths
below, in a clone of their own with an empty build folder:

.. code-block:: sh

   git checkout 66077c7 && make signoff     # stage 12_eco_counter, signoff/prs_eco.toml

.. list-table::
   :header-rows: 1

   * - file here
     - path at 66077c7
     - what it does
   * - ``counter/rtl.patch``, ``counter/bench.patch``
     - ``eco/``
     - the counter in the 1.0 RTL and its bench checks, applied to a copy
   * - ``counter/eco_design.py``
     - ``scripts/``
     - the design file of the patched copy
   * - ``counter/eco_patch.py``
     - ``scripts/``
     - the logic that the routed netlist lacks, found by simulating both netlists
   * - ``counter/eco_counter.tcl``
     - ``flow/``
     - stage 12_eco_counter: the patch, its clock gate, scan, placement and routing
   * - ``counter/settings_eco.tcl``
     - ``flow/settings/eco.tcl``
     - the stage's settings
   * - ``counter/eco_frozen.py``, ``counter/eco_picture.py``
     - ``scripts/``
     - the frozen table and the picture of the changed cells
   * - ``counter/prs_eco.toml``, ``counter/prs_eco.frozen.toml``
     - ``signoff/``
     - the ECO's sign-off configuration and frozen table

The place-and-route hook of the stage is ``tools/pnr_eco_hooks.tcl``. The run
record is runs/eco_counter_1.rst.
