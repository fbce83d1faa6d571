SHIELD-MAP issue engine
=======================

The issue engine is the control half of one match-action processor in a
switch pipeline. It holds the packet contexts and the program, and chooses
in every core cycle which match lookups and which action go to the datapath.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
