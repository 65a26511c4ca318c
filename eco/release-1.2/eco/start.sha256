4a6edc2df2cc862781ee2440b0ca0f642ea49f47824af3e9c305465aa1633c5b  final.def
