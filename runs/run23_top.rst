Run 23: the top on the repaired RTL, to placement
==================================================

Run 23 rebuilds the top from synthesis on the RTL that clears CTRL and the AXI4-Lite outputs in
every reset and puts a beat store in front of each engine, with the engine of this session's
build. The engine's RTL is unchanged. It was rebuilt from an empty build with 12 threads and
reproduced run 16 (507,763 um of wire, 50.24 mW, setup +7.2 ps at SS, hold +5.9 ps at FF). Its
full sign-off on commit fe02d19 passed 28 checks and failed only ``record``, on the two new
bench figures that runs/signoff.csv did not yet hold (recorded since). The top reached placement
three times in this session and did not go further.

Placement with two store entries per port at each engine
--------------------------------------------------------

The first store held two 638-bit beats for each port at each engine, 10,208 flip-flops. After
global placement the worst path ran from the dispatch's engine state to its load order through
20 wire buffers:

.. code-block:: text

   0* | ... | -2605.168 | -419523.5 | -539263.1 | 1577 | u_dispatch/order_q\[3\]$_SDFF_PN1_/D

The dispatch sent each engine's beat select straight to that engine's crossbar registers, so the
placer pulled its cells toward all four engines (10% to 90% of them between x = 14 and 297 um).
Registering the selects in the dispatch (commit 9ee755d) left the same picture, -2,448 ps at
``u_rx_ingress/allocate_q[5]``: the crossbar had grown to 51,897 cells after placement and
filled the spine strip, and the dispatch, the ingress control and the AXI4-Lite slave were
pushed out of it.

Placement with a shared pool of two entries at each engine
----------------------------------------------------------

The store became one pool of two entries per engine that both ports share (commit 5ac2654),
5,104 flip-flops. The bench still passes every run, at 1.019 of line rate with 80-byte frames
and 1.036 with 140-byte frames. Sign-off's size check counts 50,469 synthesized cells outside
the engines against its 54,000 (26,068 on release 1.0's RTL), and the crossbar alone is 30,460
cells and 4,692 um2 after synthesis: 7,700 flip-flops, 5,104 OA21 cells that pick the port of
each entry bit and 5,104 OA22 cells of the engines' beat selects. After the placer's resizing
it had 46,851 cells, still filling the strip, and the dispatch was placed at the strip's east
end beside the reorder buffers. The placement's timing repair started from:

.. code-block:: text

   0* | ... | -1778.893 | -241013.0 | -322679.5 | 720 | u_rx_ingress/data_select_q\[0\]$_SDFFE_PN1P_/D

The repair itself ran to its end (its log, read in the next session) and left -1,019.5 ps,
TNS -155,509 ps over 681 endpoints, with the worst path from the dispatch's slot counts to
``u_rx_ingress/data_select_q[1]`` through 20 wire buffers, and -982.0 ps on the AXI4-Lite read
data, whose slave was spread over the west column and the strip. No run went past placement.

.. image:: run23_placed.png

Cause and next steps
--------------------

The store's bits sit in front of the engines, but every bit of each port's spine register now
has three loads at each of the four engines, spread along the 500 um strip, and the strip has
no room left for the units that used to share it. The next run needs the dispatch and the
AXI4-Lite slave held at the strip's west end by placement regions, as the engines' input drivers
already are, and the spine's fanout cut: one port select at each engine that feeds both entries
would take each spine bit from three loads per engine to two, at the cost of one store write
per engine per cycle, which the bench must show keeps line rate.
