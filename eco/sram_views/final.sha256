3617f7560553f1ff27602d90844105a553de4aa288b2239c115915c58828f88f  final.def
f852144c371fa2d1016980af7e2ec6b4b88dcf3766948bf3a542c075dd356965  final.v
a14968595dbaac054899b85b4a3866c9a9c5b6be0b293276804110c676500944  synth.v
46db02aa49daded26e6259ce8b7a3983d6daff4f0e0a225078755fd6ed136bc6  12_metal_eco.slow.spef
1f257bf81f28cbf25529f722b6ffcd3be944212c25bd53ccbfa905273881dd0c  12_metal_eco.fast.spef
