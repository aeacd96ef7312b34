68aa34c0dea1789e7c524a1acfe44726e5865bd5ff6ab1273b7b8f97c846b18a  build/pec_tile/results/asap7/pec_tile/base/6_final.def
63a0507cbd0eff4a38ef4fb98e8ed56de2cae9747382199fb3837cdca08f829a  build/pec_cluster/6_final.def
7b1ed3f2ff5dd44bc274df123017acb9caa1dd33ceb0eb8fdd330634f069b0c7  build/views/pec_cluster.lef
