Spare cells
===========

Every release from 1.1 on carries 98 clusters of spare cells, twelve cells each, for fixes on the metal layers
(integration notes, Spare cells). Releases 1.1 and 1.2 hold the clusters that release 1.1's ECO placed in release
1.0's layout, and release 1.2 uses 11 of them. Releases 2.0, 2.1 and 3.0 are laid out anew, and each places the
same clusters with its own cells from placement on, so their positions are their own. Release 3.0's smaller outline
shares the 98 clusters out over its unit areas by their placeable area. Each table below is generated
from that release's routed DEF by ``make spare-table RELEASE=N`` and checked by ``make check-spare-table
RELEASE=N``.

Release 1.1
-----------

.. include:: spares_1_1.rst

Release 1.2
-----------

Release 1.2 has release 1.1's clusters in the same places; its table marks the cells that its metal-only change
took.

.. include:: spares_1_2.rst

Release 2.0
-----------

.. include:: spares_2_0.rst

Release 2.1
-----------

.. include:: spares_2_1.rst

Release 3.0
-----------

.. include:: spares_3_0.rst

Release 4.0
-----------

.. include:: spares_4_0.rst
