Run 2: soft blockages over the SRAM pin channels
================================================

The placer fills the 8 um channels between facing SRAM pin edges with logic. Soft placement blockages over the four
channels were tried as a separate variant of run 1, to keep room for the hold buffers that the SRAM inputs will
need after the clock tree.

The result was worse at placement on every group that was compared:

.. list-table::
   :header-rows: 1

   * - Path group
     - Run 1 (ps)
     - Run 2 (ps)
   * - ``scan_en`` to channel 1 steer and commit
     - +65.3
     - -21.1
   * - ingress FIFO pop round trip
     - +51.5
     - +43.7
   * - worst lane output (ideal clocks)
     - -72.6
     - -87.1

Channel 0 logic spilled under channel 1's lanes. Global routing of run 1 had closed without the blockages, so they
were left out. They can be tried again at the clock tree if the SRAM hold buffers crowd the channels.
