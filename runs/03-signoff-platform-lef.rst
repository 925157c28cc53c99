Layout unreadable by the sign-off
=================================

The first early sign-off run on the placed slice (commit 7e940c1's
configuration) failed before any check:

::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The flow read the kit's technology LEF, whose Metal5 to TopMetal1 rule is
``viaTop1Array``. The sign-off reads layouts with the flow platform's copy,
where the same rules are ``viagen56`` and ``viagen67``, TopMetal1 has a
2.28 um pitch instead of 3.28 um, Metal1 has a wire extension and no
TopMetal2 spacing table. Its 64x64 SRAM LEF differs in the bus-bit
characters only.

Fix: tools/flow.mk takes the technology, cell and 64x64 LEFs from the flow
platform, so that the layout is made with the files it is judged with. Both
levels were rebuilt from the floorplan. The early run on the rebuilt slice
then passed lock, sdc, constrained and exceptions in both modes.
