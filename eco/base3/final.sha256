d6db7d26f13160d0dab279df70ff7324521f72223220fd1b56dd4c62accd1519  final.def
