# Release 1.3 hand-off of the top (release build of 5c48486, record e2d589f).
# tfm_top.gds:content is the GDS digest with the dates of the library and
# cell headers zeroed (eco/fabric_reset_seen/start.py).
3921e5dc4af1adfcf0987482d5f0624f93df768c23d645433d47cefe86ac380f  tfm_top.def
45ebbf66efcacb99bc2fbff51590ee9c8d9c39c927b70ca67fbac06528b99f45  tfm_top.v
f7bb9a3e47aa635ac3b4ea530624d084ddb144fefb902c25dc498fd086e94773  tfm_top.spef
fd5d993b7cbb5064b9fede07a484d4313b6f42d806ae1beba271bc09f4d59e01  tfm_top.gds
2eeea814664f42cff21338e54157d99a439bf9b6ab1c7a57d44e00f1badc0c3c  tfm_top.gds:content
