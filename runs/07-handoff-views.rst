Hand-off constraints and parasitics
===================================

Release 1.0 handed off SDC files that only sourced ``constraints/fbc.sdc``,
which in turn sources the sign-off command's helper for the port budgets.
Outside the project root they did not load. The hand-off SDC of each mode is
now written by ``write_sdc`` from the final database (``flow/handoff_sdc.tcl``),
and ``make handoff-check`` times it in a fresh OpenSTA session outside the
project with only the netlist, the kit's Liberty and the handed-off SPEF.

On the old files the check fails as it should::

   handoff-check: func: the SDC reads another file (source constraints/fbc.sdc)
   handoff-check: func ss_100C_1v60: error: Error: fbc_func.sdc, 2 couldn't read file "constraints/fbc.sdc": no such file or directory

Parasitics
----------

The first check of the new SDC with the views' own SPEF read -0.010 ns of
setup at ss_100C_1v60 in ``func``, where the sign-off has +0.311 ns. The same
SDC with the sign-off's SPEF gave +0.311 ns, so the SPEF was the cause. The
views extracted with the layout tool, first with the platform's rules at every
corner and then with the kit's rules for each corner. With the same layout and
rules, OpenROAD's extraction gives what the sign-off gives, and the layout
tool's gives nets about a fifth more capacitance:

.. list-table::
   :header-rows: 1

   * - Extraction of the final DEF, ss_100C_1v60
     - Net ``_11137_`` (worst path)
     - Worst setup, func
   * - layout tool, platform rules (release 1.0 SPEF)
     - 2.70 fF
     - not timed this way
   * - layout tool, kit's max rules
     - 2.94 fF
     - -0.010 ns
   * - OpenROAD, kit's max rules and cut resistances
     - 2.42 fF
     - +0.311 ns
   * - sign-off
     - 2.42 fF
     - +0.311 ns

The views now take their SPEF from OpenROAD (``flow/extract.tcl``), and the
layout tool writes the Liberty views from it. The check then agrees with the
sign-off within 3 ps at every mode and corner (``doc/integration.rst``,
Constraints).

Release 1.0's Liberty views were written with no parasitics on the wires: the
extraction had not reached the timer, and the view logs warned that the
placed design had none. From 1.0.1 on, each view's session reads its SPEF
first, and its worst slack equals the sign-off's (+0.31 ns at
ss_100C_1v60). The port arcs grew accordingly, for example the hold of
``pix_in_valid`` at the slow corner from 1.13 to 2.26 ns after ``clk``.

Not checked
-----------

The layout flow's own timing between stages uses the layout tool's
estimates and extraction as before. Its results are judged by the sign-off,
which extracts on its own, so the layouts were not changed.
