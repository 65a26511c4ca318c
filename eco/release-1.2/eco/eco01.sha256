150c7724408cb1a7c6d11c8fa73348d27ab8b0a0404b25b411a925befb0f5220  final.def
