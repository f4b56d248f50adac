9955ea58f596dc798e53435bfebcf24652078d2f1d469986285289d46edb6a4c  build/yushan_tile/final.def
69b0b23264e418bd42f5ad440772d1db6c25b6e3585fa1a0640f0666b38ecc81  build/yushan_dds/final.def
