9955ea58f596dc798e53435bfebcf24652078d2f1d469986285289d46edb6a4c  build/yushan_tile/final.def
69b0b23264e418bd42f5ad440772d1db6c25b6e3585fa1a0640f0666b38ecc81  build/yushan_dds/final.def
c0382c1ba2ab04a8aab77e7afebdb33f14879d5e163d9fa11e2707007c275aeb  build/yushan_dds_eco/final.def
5269d8233cb7a5c3c101c0773d8aacaada48ffaf3c3a7f34b324e29ebef185f4  build/yushan_tile_eco/final.def
9869cc10789de1b15d1095d6c25f98bf567a8e3a76c910251dfc61cab55ea90d  build/yushan_dds_metal/final.def
fe7f14b1d726dc8b7813a2076abed610da69ab0ee1b96ab1a07a5357c206823b  build/yushan_dds_power/final.def
bf93c8e4ce32ff942eb0e783fa981d4f862599c050e749e3e9c8204fcb202f11  build/yushan_dds_g16/final.def
