8d64c09c880fdbdebfca7eccbbec7dc066d6044b6f6cddcd33fd95ccc8898a6e  final.def
