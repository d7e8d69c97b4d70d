# Release 1.1's layouts, the base of release 1.2's ECO: the final DEFs of
# both levels and the partition's views that the top's stages read, as
# written by run 029 (and again by run 030) at this thread count.
# threads: 8
f04dc657a7cb3fa35022db97a55321c538ad1bf8c0ac938d664483d07a4ca893  build/pnr/rll_link/final.def
20851aedd15088597aa6c02ccc825af03e6b700b2e0941e4ef8be1166ed31cf4  build/pnr/rll_top/final.def
d2a75b05f9dda2052c32fe8afc5b45ddcab2143b4b29afd02de7df4727b62ff5  build/pnr/rll_link/views/rll_link.lef
54a8ad806c53a2bd0a52d1d0378ace5d1807895370fe1718594244b7f77a6534  build/pnr/rll_link/views/rll_link_slow.lib
38c16ce31b5d55547e26d90c6059161d8bfd214e1642a862ee87cce3308331cc  build/pnr/rll_link/views/rll_link_typical.lib
c4342199ebc03631792c26410c57fe635f92861b3ac49359d09d3a7cc5800d5f  build/pnr/rll_link/views/rll_link_fast.lib
