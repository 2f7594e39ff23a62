2782444065346dc8e3769055d4a5f9911b78e255aaecf6ddf476dce92ad3ef40  build/engine/start/engine.def
94d3018d3103681d24ee8f4a25b60c8ee496cca2c7294081d3820c1d1648efa5  build/engine/start_views/tmu_engine.lef
bca6d7c929af6c78205516aee09d54deff85d354c8051f379f82a3e30d1f9bc6  build/engine/start_views/tmu_engine_ss.lib
c4d62c0a30a9e2bf64631781bc7ca7ae026eb5929826a34d9ec24022459afa5c  build/engine/start_views/tmu_engine_tt.lib
f23fd28af976db7eb3917e8ced1a4e3df2ad22dfce2440b0a78b64059a4d8a02  build/engine/start_views/tmu_engine_ff.lib
cd4a30ea8db935333669c2c994239e8970543eb75481fcdf4d9dd08da4d359f1  build/engine/start/engine.v
05a694e49fa637134c93ad27cce09eaf9d961e2c44d52fee9e146b76f9ff6908  build/tmu/start/tmu.def
6b32315371c9e62fde2871db7324863b9eefabc403f6d0d62283859ff972661f  build/tmu/start/tmu.v
