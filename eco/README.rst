Metal-only changes
==================

A metal-only change rewires spare and tie cells of a released base and keeps every cell, place and fill
of it, so that only the metal and via masks that the change needs are made again. Each change has a
folder here, named after the change, with up to two files:

``patch.tcl``
   The net edits, written with the commands below. It runs in the flow's session on the base's routed
   database.

``rtl.patch``
   The same change in the RTL, for ``patch -p1`` from the project's root. The released RTL stays as it is.
   The patch is applied to a copy, and that copy is synthesized to give the netlist that the change's
   equivalence check compares with.

``make metal_change CHANGE=rev1`` builds the change in ``build/metal_rev1``. The base is this checkout's
``build/final``, or, with ``BASE_COMMIT=SHA``, the release commit exported and built in the change's
folder. Either way the base must match the sums committed in ``runs/base_sums.txt`` (``make base_check``),
or the stage does not start. ``make metal_targets CHANGE=rev1`` measures the clock targets again on the
changed layout, and ``signoff/rajang_pcon_rev1.toml`` signs it off.

The edited nets lose their wires and are routed again, and every other net is held as it was, the clock
trees included. The stage writes the nets it routed and the layers their old and new wiring use to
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
   * - ``hang_clock FLOP DOMAIN``
     - Moves a spare flop's clock from its tie to the nearest ungated leaf of a domain's tree (frl_clk,
       core_clk, dp_clk or cfg_clk).
   * - ``route_on_layers LOW HIGH``
     - Keeps the edited nets' new wiring between two routing layers (M2 to M7 by default).

A spare flop is never hung behind a clock gate, because its register would then be clocked only when an
unrelated group's enable opens. Its extra load cannot be balanced by a metal change, so the domain's
insertion delay and skew must be measured again.

For example, release 1.2 reads metal revision 0, and the rehearsal ``rev1`` sets it to 1::

   set_revision_bit 0 1
   route_on_layers M2 M3
