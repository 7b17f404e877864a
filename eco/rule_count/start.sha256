# The routed derivative top of the release run of 1.3 (clean clone of 6739090), which the change starts from
5af5b292c59a80207648dbc1f3a28178d024d3762b13944912a1fea9d3c6abcb  build/r2/feltre_sgc/6_final.def
514f2c6d1de79c01977aac204ff3ca2d1a92df79c5f8cf383c9e48ea60cc3352  build/r2/feltre_sgc/6_final.odb
