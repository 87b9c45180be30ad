Run 8: core reset synchronizer at the centroid, stopped at global routing
=======================================================================

This run used commit 3d906f9, which fixes the core reset synchronizer at the L's centroid before global placement
and asks placement repair for slews 15% inside the Liberty limit (``SLEW_MARGIN``). It started from run 7's
synthesis and floorplan, which these changes do not touch, and was stopped after global routing.

With ideal clocks at SS, placement moved the reset paths out of the worst group. The worst register path became
the client FIFO entries::

                                            run 7     run 8
    core reset register to a slot table     +17.1    +114.2 (now a client ready output)
    worst register path                     +17.1     +54.9 (u_ingress1/entry[1][51])

Global routing ended with no overflow (26.9% usage), but its timing showed a path that placement had not::

    Startpoint: u_fill/occupied[0]$_SDFFE_PP0N_
    Endpoint: u_ingress1/entry[1][40]$_DFFE_PP_
      ...    17.08  271.55  130.49  486.05 ^ u_fill/_2725_/Y (INVx1_ASAP7_75t_R)       fill_head_valid
      ...    15      ...             721.11 v _19_/Y (OR2x6_ASAP7_75t_SL)               head_pop[1]
      ...    87   77.48  104.44   45.29  890.70 ^ u_ingress1/place5620/Y (BUFx10_ASAP7_75t_L)
      ...          306.17  100.72  991.42 ^ u_ingress1/place5619/A (BUFx3_ASAP7_75t_L)
                                -114.89   slack (VIOLATED)

The fill buffer's head valid goes through the steering grant to the client FIFO's pop, and the pop selected the
shift of every bit of the FIFO, about 1,200 flops. This is the structure that commit d6dd8f5 removed from the fill
buffer. Commit eff4f8e gives the client FIFO the same write and read pointers, so the pop reaches only the pointers
and the occupancy, and run 9 takes it with this run's placement changes. The run was stopped at the start of
detailed routing.
