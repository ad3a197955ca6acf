==========================================
Top global routing, pins and regions (T04)
==========================================

Run T03 had left 1,836 tracks of global-route overflow, nearly all in the
west margin. These runs took the top from floorplan to global routing after
one change each, with the congestion report binned into 25 um squares to
find where the overflow lay and which nets crossed it. The first five used
slice views of earlier slices; the sixth used the routed slice of run S06.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Where the congested gcells lay
   * - west and east pins within the spine's height, port registers held to
       the full-height margins
     - 2,785
     - x = 14 to 17 um, the margin's inner edge beside the slices, y = 80 to
       240 um
   * - the port regions cut to the spine's height
     - about 10,000
     - x < 25 um, y = 100 to 200 um
   * - the port regions 21.6 um into the spine
     - 3,081
     - x = 35 to 38 um, the regions' inner edge
   * - no region for the port registers, only for the pass-through stages
     - 1,353
     - beside the sensor (x = 375 to 425 um, y = 100 to 150 um), on the
       pass-through bus and its repeaters
   * - pass-through centre stage in the south margin
     - 5,453 gcells
     - the south margin, x = 225 to 425 um, among the memory-port wires
   * - rows in the channels between slices, centre stage in the channel
       between slices 1 and 2
     - 707
     - the west and east margins beside the south row, on the pass-through
       pins

Registers held to a region piled up against its inner edge, towards their
loads, whatever the region's width, so only the pass-through stages keep
regions: their budget forces them near their pins. The pass-through bus needs
repeaters between its stages, which can stand only in rows. With its centre
stage in the spine the bus passed the sensor through the 20 um of spine left
below it; in the south margin its repeaters met the memory-port wires. The
channels between slices now hold rows (the slices' side edges carry no pins,
so the row halo there is 0.54 um), and the centre stage stands in the channel
nearest the middle of the die.

The same run showed a clock tree with 130 ps of spread among the
pass-through flops in the west margin, where leaves of up to 64 flops drove
60 ps of wire. The tree's clusters are now limited to 24 flops within 20 um.
