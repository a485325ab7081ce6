============
Verification
============

The self-checking top-level testbench drives the region ports, the frame
strobe and the APB from the specification, rebuilds clusters from the link,
and compares them with the reference model.
