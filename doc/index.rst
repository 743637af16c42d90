..  ---------------------------------------------------------------------------
..  index.rst : top page of the tgen documents
..  ---------------------------------------------------------------------------

============
Cowfish-TGEN
============

Cowfish-TGEN is a 32-channel oversampled edge-timing generator, the edge
engine of a precision timing SoC for test instruments. It is one flat ASAP7
block with 12 SRAM macros, running at 1.125 GHz, planned at about 50,000
standard cells and holding 124,166 placed cells in run P10. Timed event
records from the sequencer, expanded into pulse trains from descriptor
memory, become 8-bit serializer words that place every edge to one tick of
111.1 ps, 288 Gb/s over 32 outputs.

The documents are the specification with its floorplan and clocking, the
interface specification of the ports and registers, the integration notes
for the chip, the test plan, the design review and the release note.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   test_plan
   design_review
   release
