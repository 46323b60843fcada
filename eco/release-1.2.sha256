08e007eb2bdda3070d99727d34fe3c6591271aba4cd2859428b77179ab78a5a5  final.def
8e17d77b8903679324a1e6e65643c130c79d3ec36e5277a704d93814fc8bb6d1  final.v
