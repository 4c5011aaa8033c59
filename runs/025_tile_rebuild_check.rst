.. ============================================================================
.. 025_tile_rebuild_check.rst : tile rebuilt at revision 1.2
.. ============================================================================

=======================================
Run 025: Tile Rebuilt at Revision 1.2
=======================================

``make tile-views`` ran in a fresh clone of commit 12957b5 with an empty
build folder, 1 h 33 min on 6 threads beside run 024, to hold the tile of
revision 1.2 to its goal of being run 013's byte for byte. Its outputs were
compared with run 021's, which are run 013's.

===================================  ==========================================
File                                 Against run 021
===================================  ==========================================
6_final.odb, 6_final.v, 6_final.def  the same byte for byte
check_tile.lef                       the same byte for byte
Liberty views at SS, TT and FF       the same byte for byte
6_final.gds                          same size; only the dates of the BGNLIB
                                     record and of 95 BGNSTR records differ
===================================  ==========================================

The tile's sign-off was not run on this build; its verdict is run 021's
(SIGNOFF OPEN, 26 passed, only ``mutants`` open).
