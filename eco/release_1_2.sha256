ac36182b7784752f43bc0e78c2f04911993f6d2d87a83294f8cf8ebb8b6b0a95  final.def
