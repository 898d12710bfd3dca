40fb29ce3785beb2dccfb2052848a5acd2fc201934df7679e0bebff51df0a4cb  final.def
