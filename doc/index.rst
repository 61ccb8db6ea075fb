==============================
Partial-write merge block docs
==============================

The merge block re-encrypts partial writes for an eight-channel inline
memory-encryption controller in ASAP7. Start with the specification, then
read the interface, which gives what you can see at the ports.

Documents:

- `Specification <plan.rst>`_: the design, its formats, units, clocks, resets, test,
  floorplan and budgets.
- `Interface <interface.rst>`_: every port and register, and the outcome wherever
  requests meet.
- `Design review <design_review.rst>`_: the faults found in the plan, their fixes and
  the tests that cover them.
- `Integration notes <integration.rst>`_: what the block needs around it and
  what it delivers.
- `Checks beyond sign-off <checks.rst>`_: how the project's own scripts
  measure flat timing, the die's clock, the layout targets, the total IR
  drop and the mask layers that release 1.3's ECO of the top changed.
- `Hand-off package <handoff.rst>`_: the views, constraints, scan and TAP
  descriptions that ``make handoff`` writes, and how each is checked.
