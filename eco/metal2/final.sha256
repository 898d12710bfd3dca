3617f7560553f1ff27602d90844105a553de4aa288b2239c115915c58828f88f  final.def
