Phobos-DCC
==========

Phobos-DCC is the depth palette codec in the memory path of a mobile GPU. It
compresses the 8 x 8-pixel, four-sample depth tiles of four render backends on
their way to the L2 and expands them on the way back. It is built in ASAP7 at
1.0 GHz as four identical hardened slices around a top.

* `Phobos-DCC specification <specification.rst>`_: the design, with its units,
  memories, clocks and resets, order rules, floorplan and budgets.
* `Phobos-DCC interface specification <interface.rst>`_: the ports, protocols
  and registers, complete enough to verify the design from.
* `Phobos-DCC integration notes <integration.rst>`_: what the chip provides
  around the block, its port budgets and the hand-off views.
* `Phobos-DCC design review <design_review.rst>`_: the faults found in the plan,
  their fixes and what covers them.
* `Phobos-DCC protocol models <protocol_models.rst>`_: the Murphi models of the
  link and metadata protocol and what they leave out.
