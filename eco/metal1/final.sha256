3997d6795bdffc1d6929cc2e0402da23bf0486ba2791787aefd383b04d039032  final.def
