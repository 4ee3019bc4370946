r10 Scaled wire capacitance and wire cuts (run p, failed)
=========================================================

This run tried the two changes that r09 called for, layer capacitance 1.30
times the platform's values (``WIRE_CAP_SCALE``) and ``repair_design
-max_wire_length 400`` (93ea5d6), on the RTL of fceaf06 with the ratio test
of ca370e2, core 2,010 um. Placement and stitching ran from 93ea5d6, the
clock tree and global-route stages again from 344f431 and e204958, with the
delay cells in front of the link outputs and the kept shift-hold buffers.

Results
-------

- The clock-tree stage placed the nine link delay cells and kept them from
  repair; hold repair legalized without padding (five buffers at the
  ``u_amat0`` pins found no site with it). Hold after the tree 0.07 ns at
  the flow's estimate.
- Global routing ended without overflow (Metal2 64.4%, Metal3 62.6%).
- With the scaled capacitance the global-route estimate read WNS -12.84 ns
  (the flow's merged constraints) and TNS -3,058 ns before repair, against
  -1,126 ns in r09, so repair now sees the slow corner's wires.
- The stage stopped in legalization after ``repair_design``: three cells
  at the ``u_amat0`` channel (a fan-out buffer of the address generator, a
  hold buffer and a wire buffer) found no site, with or without padding::

      [INFO DPL-0035]  u_core/u_addr_gen/fanout3501
      [INFO DPL-0035]  u_core/u_amat0/hold18174
      [INFO DPL-0035]  u_core/u_amat0/wire18981
      [ERROR DPL-0036] Detailed placement failed.

  The same channel had failed the clock-tree stage of r09 before its
  fallback. Its pin rows hold the bank's write registers, their hold
  buffers and now the wire buffers.

Nothing after global-route repair ran, so this run gives no sign-off figure.
The next run needs room at the ``u_amat0`` channel (more open rows there or
a larger legalization window) before the capacitance scaling can be judged.
