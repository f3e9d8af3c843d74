82502b4f6454e2f6b0f618f8b77cb54085f093b5b862026589cba5dadbe2f63b  build/slice/final.def
d890438b255149c94061a9d384946dca265671dc863f27cd20183ce4b4e326fc  build/slice/final.gds
e3358737443333efd29e316bfcb4da435dbcb9cdb0528e018d575be4e87b50d4  build/engine/final.def
ab6e917566897e4fd29c9561abfa840ae28a21272d30c4940854b5e9f03639a7  build/engine/final.gds
