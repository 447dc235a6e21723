Release 1.2 ECO
===============

Release 1.2 was a metal-only ECO of the routed release 1.1 top. This folder
keeps what made it, so that it can be run again at the commit where it ran:

- ``rtl.patch``, ``testbench.patch`` and ``model.patch``, the changes from
  release 1.1's RTL, testbench and model to release 1.2's
- ``flow/``, the ECO's make include, stage, the top's edits and its picture
- ``signoff/ldpc_top_eco.toml``, its sign-off configuration with the
  ``[frozen]`` table and its goals
- ``scripts/`` and ``tests/faults/``, its own checks of the core and the
  cells, and the planted moved cell

These files ran from ``flow/eco.mk``, ``flow/metal_eco.tcl``,
``flow/ldpc_top/metal_eco.tcl``, ``flow/eco_picture.tcl``,
``signoff/ldpc_top_eco.toml``, ``scripts/eco_design.py``,
``scripts/compare_cells.py``, ``scripts/compare_core.py`` and
``tests/faults/move_cell.py`` in a plain ``make signoff`` of commit
``929c344`` (run 018, ``runs/018-input-pending.rst``). From release 1.3 on,
the patches are part of ``rtl/``, ``tb/`` and ``model/``, the top is laid out
from that RTL, and no make target or CI step reads this folder.
