9ad36a442cb24e3fcdbb8695a76e4fbe6f2906327e61b2e99e35c396c06bf1ec  final.def
43036c8826b32974feaff98d0d94520c95588468f16aefb52898aba1a62e0e73  final.v
