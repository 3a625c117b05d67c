28a5458a371c0be16029cf2543271e8e  final.def
