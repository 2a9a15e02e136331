Metal-only changes
==================

A metal-only change rewires spare and tie cells of a released base and keeps every cell, place and fill
of it, so that only the metal and via masks that the change needs are made again. Each change has a
folder here, named after the change. ``rev1`` is the rehearsal, which runs on any base, and
``clk_switched`` is release 1.2.1, metal revision 1 of base 1.2, which runs at commit 7a47531 (release 1.3
has the same logic in its RTL). A folder holds:

``patch.tcl``
   The net edits, written with the commands below. It runs in the flow's session on the base's routed
   database.

``rtl.patch``
   The same change in the RTL, for ``patch -p1`` from the project's root. The released RTL stays as it is.
   The patch is applied to a copy, and that copy is synthesized to give the netlist that the change's
   equivalence check compares with.

``tb.patch`` and ``regs_test.patch``
   The change's edits of the testbench and of the register test, applied to copies (``make metal_bench``
   and ``make metal_unit`` run them, and the ``_case`` targets run them on the base RTL, where each new
   check must fail). The change's design description points at the patched copies of the RTL and the
   testbench, so that its sign-off runs the bench with them.

``spares_used.txt``
   The spare cells that the change puts to use, which the spare scripts hold against the layout.

``base_commit``
   The release commit of the base. ``make change_signoff CHANGE=NAME`` builds the base from it, makes
   the change, runs the change's own scripts and then its sign-off (``scripts/change_signoff.sh``).

``views/``
   The change's LEF and timing models, copied by ``make metal_release_views CHANGE=NAME`` and held
   equal to a fresh build by the change's sign-off configuration.

``make metal_change CHANGE=rev1`` builds the change in ``build/metal_rev1``. The base is this checkout's
``build/final``, or, with ``BASE_COMMIT=SHA``, the release commit exported and built in the change's
folder. Either way the base must match the sums committed in ``runs/base_sums.txt`` (``make base_check``),
or the stage does not start. ``make metal_targets CHANGE=rev1`` measures the clock targets again on the
changed layout, and ``signoff/rajang_pcon_rev1.toml`` signs it off.

Every net that an edit leaves alone is held as it was, the clock trees included. An edited net that only
gains pins keeps its wires, and the router adds a branch from the old pin nearest to the new ones, while
the net's other wires are held apart so that the branch meets them only at that pin. A net that loses a
pin, such as a cluster's tie net or a driver whose load moves to a spare gate, is routed again whole.
The stage writes each edited net, whether it kept its wires, and the layers of its old and new wiring to
``splice/change.txt``. The change's sign-off configuration lists every other layer under ``[frozen]``.

Patch commands
--------------

Instances are found by a regular expression on their netlist names, which must match exactly one.

.. list-table::
   :header-rows: 1

   * - Command
     - Edit
   * - ``set_revision_bit BIT VALUE``
     - Moves bit BIT of the metal revision to the tie of VALUE in its pair.
   * - ``move_driver FROM TO``
     - Moves the net on FROM's output to TO's output, which must drive nothing.
   * - ``connect_pin INSTANCE PIN NET``
     - Moves an input pin onto a net, such as a spare's input from its tie to a signal.
   * - ``tie_pin INSTANCE PIN VALUE``
     - Ties an input pin to the nearest tie cell of VALUE outside the metal revision.
   * - ``output_net INSTANCE [NAME]``
     - Returns the net on a cell's output, made if the output is open, for ``connect_pin`` of its loads.
   * - ``insert_after LOAD PIN GATE GATE_PIN NET``
     - Puts a gate between a load and its driver: the load's pin moves to NET, which the gate drives, and
       the gate's input takes the old net.
   * - ``hang_clock FLOP DOMAIN``
     - Moves a spare flop's clock from its tie to the nearest ungated leaf of a domain's tree (frl_clk,
       core_clk, dp_clk or cfg_clk).
   * - ``route_on_layers LOW HIGH``
     - Keeps the edited nets' new wiring between two routing layers (M2 to M7 by default).

A spare flop is never hung behind a clock gate, because its register would then be clocked only when an
unrelated group's enable opens. Its extra load cannot be balanced by a metal change, so the domain's
insertion delay and skew must be measured again.

For example, a base reads metal revision 0, and the rehearsal ``rev1`` sets it to 1::

   set_revision_bit 0 1
   route_on_layers M2 M3
