100f6559beee8264ed5aa3c2928a7522c9de95f6f773b8736a684295f313da30  7_eco.def
96356379e3822687170c3f65b4a45bfa1d6f842ba9752ce8f361a2056aeef01a  7_eco.v
