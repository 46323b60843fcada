5df7be6f0c3005d0f44abd14a07a818637f74ad86877dfda8f4663236b493509  final.def
b89e3f6411f5cf7eeaf72d06d7c6fe6521eed5c157e9a2448a141a85cd3624da  final.v
