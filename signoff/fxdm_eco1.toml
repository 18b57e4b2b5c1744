# Release 1.2: the HIGH_WATER change as an ECO on the routed release 1.1 layout

include = "signoff/fxdm.limits.toml"
design = "$flow/eco1/source/design.json"
# The release 1.1 gates meet a new synthesis in the equivalence check, and some
# untouched registers' proofs take longer than against their own synthesis.
patience = 8

[vars]
flow = "build/fxdm"

[files]
synth = "$flow/eco1/synth/fxdm.v"
def = "$flow/eco1/final/fxdm_final.def"
gds = "$flow/eco1/final/fxdm.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxdm_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

[sim]
models = ["sim/asap7_clock_register.sv"]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned, so the two low address bits are ignored, and no register has a writable field above bit 15"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkgen.u_core_mgmt_sync.g_reset.u_first", "u_clkgen.u_core_mgmt_sync.g_reset.u_second"]
reason = "the core reset reaches the register port through its own reset synchronizer on clk_mgmt, whose output the handshake takes through a second, plain synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.rst_core", "u_regs.ack_level", "u_regs.irq_level", "u_regs.req_level"]
reason = "clk_mgmt is asynchronous to the core clocks; the core reset state, the register handshake levels and the interrupt level each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_qtr"]
to = ["u_regs.reg_rdata"]
reason = "read data is held in a quarter-rate register from the access until the acknowledge falls, and clk_mgmt takes it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "address, write and data are held in clk_mgmt registers from the request until its acknowledge falls, and the quarter-rate side uses them only once the synchronized request is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkgen.u_core_sync.g_reset.u_first", "u_clkgen.u_core_sync.g_reset.u_second"]
modes = ["shift"]
reason = "in shift mode the core reset synchronizer runs on clk_scan and still takes the asynchronous core reset"

[[mutants.keep]]
module = "fxdm_clock_register"
reason = "the divided clocks must rise in the simulation step of the core edge, which the cell's own model gives and a flop rewritten from the RTL does not"

[frozen]
start = "$flow/final/fxdm_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change removes the release 1.1 next-state logic of the registers whose function it changes, which the new logic replaces"
# The list is the output of scripts/eco_except.py on the patch report of
# make eco1-patch (build/fxdm/eco1/patch/patch.rpt).
except = [
  "rebuffer13786",
  "rebuffer13785",
  "u_regs.u_rdata_qtr_gate._02_",
  "rebuffer13721",
  "rebuffer13720",
  "u_regs._1677_",
  "u_regs._1366_",
  "u_regs._1676_",
  "u_regs._1649_",
  "u_regs._1523_",
  "u_regs._2093_",
  "u_regs._2092_",
  "u_regs._1849_",
  "u_regs._1850_",
  "u_regs._2091_",
  "u_regs._2090_",
  "u_regs._2089_",
  "u_regs._2088_",
  "u_regs._2087_",
  "u_regs._2086_",
  "u_regs._2043_",
  "u_regs._2042_",
  "u_regs._2041_",
  "u_regs._2040_",
  "u_regs._2039_",
  "u_regs._1965_",
  "hold26243",
  "u_regs._2147_",
  "u_regs._2118_",
  "u_regs._1847_",
  "u_regs._1848_",
  "u_regs._1914_",
  "u_regs._2117_",
  "u_regs._2116_",
  "u_regs._2115_",
  "u_regs._2114_",
  "u_regs._2113_",
  "u_regs._2038_",
  "u_regs._2037_",
  "u_regs._2036_",
  "u_regs._2035_",
  "u_regs._2034_",
  "u_regs._2112_",
  "u_regs._2111_",
  "u_regs._1845_",
  "u_regs._2110_",
  "u_regs._2109_",
  "u_regs._2108_",
  "u_regs._2107_",
  "u_regs._2106_",
  "u_regs._1895_",
  "u_regs._1894_",
  "u_regs._2033_",
  "u_regs._2032_",
  "u_regs._2031_",
  "u_regs._2030_",
  "u_regs._2029_",
  "hold24479",
  "u_regs._2137_",
  "u_regs._2136_",
  "u_regs._1844_",
  "u_regs._1843_",
  "u_regs._2135_",
  "u_regs._2085_",
  "u_regs._2084_",
  "u_regs._2083_",
  "u_regs._2082_",
  "u_regs._1944_",
  "u_regs._2028_",
  "u_regs._2027_",
  "u_regs._2026_",
  "u_regs._2025_",
  "hold18021",
  "u_regs._2146_",
  "u_regs._2105_",
  "u_regs._1842_",
  "u_regs._1909_",
  "u_regs._2024_",
  "u_regs._2023_",
  "u_regs._2022_",
  "u_regs._2021_",
  "u_regs._1943_",
  "u_regs._2101_",
  "u_regs._2020_",
  "u_regs._2019_",
  "u_regs._2018_",
  "u_regs._2017_",
  "rebuffer11831",
  "rebuffer11830",
  "hold25520",
  "u_regs._2104_",
  "u_regs._2103_",
  "u_regs._1840_",
  "u_regs._2102_",
  "u_regs._2016_",
  "u_regs._2015_",
  "u_regs._2014_",
  "u_regs._2013_",
  "u_regs._1942_",
  "u_regs._1941_",
  "u_regs._2012_",
  "u_regs._2011_",
  "u_regs._2010_",
  "u_regs._2009_",
  "hold25604",
  "hold17937",
  "u_regs._2100_",
  "u_regs._2099_",
  "u_regs._1937_",
  "u_regs._1936_",
  "u_regs._1913_",
  "u_regs._1940_",
  "u_regs._1939_",
  "u_regs._1838_",
  "u_regs._1938_",
  "u_regs._1976_",
  "u_regs._1975_",
  "u_regs._1954_",
  "u_regs._1606_",
  "u_regs._1881_",
  "u_regs._1880_",
  "u_regs._1879_",
  "u_regs._1953_",
  "u_regs._1866_",
  "u_regs._1868_",
  "u_regs._1867_",
  "hold26078",
  "hold17877",
  "u_regs._1974_",
  "u_regs._1933_",
  "u_regs._1932_",
  "u_regs._1931_",
  "u_regs._1935_",
  "u_regs._1836_",
  "u_regs._1934_",
  "u_regs._1973_",
  "u_regs._1970_",
  "u_regs._1972_",
  "u_regs._1952_",
  "u_regs._1951_",
  "u_regs._1876_",
  "u_regs._1605_",
  "u_regs._1877_",
  "u_regs._1612_",
  "load_slew11451",
  "rebuffer5690",
  "rebuffer5691",
  "u_regs._1814_",
  "hold17983",
  "u_regs._1980_",
  "u_regs._1929_",
  "u_regs._1834_",
  "u_regs._1928_",
  "rebuffer5693",
  "u_regs._1927_",
  "u_regs._1979_",
  "u_regs._1978_",
  "u_regs._1763_",
  "u_regs._1762_",
  "u_regs._1697_",
  "u_regs._1761_",
  "u_regs._1696_",
  "u_regs._1698_",
  "u_regs._1760_",
  "u_regs._1759_",
  "u_regs._1758_",
  "u_regs._1757_",
  "u_regs._1699_",
  "u_regs._1621_",
  "u_regs._1745_",
  "u_regs._1744_",
  "u_regs._1743_",
  "u_regs._1694_",
  "u_regs._1695_",
  "u_regs._1742_",
  "u_regs._1964_",
  "u_regs._1963_",
  "u_regs._1604_",
  "u_regs._1872_",
  "u_regs._1871_",
  "u_regs._1961_",
  "u_regs._1875_",
  "rebuffer11993",
  "rebuffer11992",
  "u_regs._1917_",
  "rebuffer10750",
  "rebuffer10749",
  "u_regs._1912_",
  "rebuffer11991",
  "rebuffer11990",
  "u_regs._1911_",
  "hold23967",
  "u_regs._1916_",
  "u_regs._1910_",
  "hold18581",
  "hold18580",
  "hold20790",
  "hold20789",
  "u_regs._2141_",
  "u_regs._2140_",
  "u_regs._1861_",
  "u_regs._1915_",
  "u_regs._2134_",
  "u_regs._2133_",
  "u_regs._2132_",
  "u_regs._2131_",
  "u_regs._1908_",
  "u_regs._2130_",
  "u_regs._2080_",
  "u_regs._2079_",
  "u_regs._2078_",
  "u_regs._2077_",
  "u_regs._2076_",
  "u_regs._2075_",
  "u_regs._2074_",
  "u_regs._2073_",
  "u_regs._1860_",
  "u_regs._1859_",
  "u_regs._2072_",
  "u_regs._2071_",
  "u_regs._2070_",
  "u_regs._2069_",
  "u_regs._2068_",
  "u_regs._1899_",
  "u_regs._1900_",
  "u_regs._2067_",
  "u_regs._2066_",
  "u_regs._2065_",
  "u_regs._2139_",
  "u_regs._2138_",
  "u_regs._1857_",
  "u_regs._1858_",
  "u_regs._2098_",
  "u_regs._2097_",
  "u_regs._2096_",
  "u_regs._2095_",
  "u_regs._2094_",
  "u_regs._1945_",
  "u_regs._2064_",
  "u_regs._2063_",
  "u_regs._2062_",
  "u_regs._2061_",
  "hold25698",
  "u_regs._2150_",
  "u_regs._2143_",
  "u_regs._2142_",
  "u_regs._2054_",
  "u_regs._2053_",
  "u_regs._2052_",
  "u_regs._1898_",
  "u_regs._2129_",
  "u_regs._1856_",
  "u_regs._1855_",
  "u_regs._2128_",
  "u_regs._2127_",
  "u_regs._2126_",
  "u_regs._2125_",
  "u_regs._1960_",
  "u_regs._1959_",
  "u_regs._1651_",
  "hold24474",
  "u_regs._2149_",
  "u_regs._2148_",
  "u_regs._2124_",
  "u_regs._2123_",
  "u_regs._1854_",
  "u_regs._1853_",
  "u_regs._2122_",
  "u_regs._2121_",
  "u_regs._2120_",
  "u_regs._2119_",
  "u_regs._2051_",
  "u_regs._1896_",
  "u_regs._1958_",
  "u_regs._2050_",
  "u_regs._2049_",
  "u_regs._2048_",
  "u_regs._1650_",
  "hold25551",
  "hold17959",
  "u_regs._2145_",
  "u_regs._2144_",
  "u_regs._2060_",
  "u_regs._2059_",
  "u_regs._1852_",
  "rebuffer5688",
  "rebuffer13829",
  "u_regs._1851_",
  "rebuffer13808",
  "u_regs._2058_",
  "u_regs._2057_",
  "u_regs._2056_",
  "u_regs._2055_",
  "u_regs._2001_",
  "u_regs._1997_",
  "u_regs._1996_",
  "u_regs._1995_",
  "u_regs._2002_",
  "u_regs._1999_",
  "u_regs._1282_",
  "u_regs._2000_",
  "u_regs._1998_",
  "u_regs._1994_",
  "u_regs._2047_",
  "u_regs._2046_",
  "u_regs._2045_",
  "u_regs._2044_",
  "u_regs._2008_",
  "u_regs._2007_",
  "u_regs._1989_",
  "u_regs._1988_",
  "u_regs._1985_",
  "u_regs._1984_",
  "u_regs._1991_",
  "u_regs._1990_",
  "u_regs._1987_",
  "u_regs._1986_",
  "u_regs._2004_",
  "u_regs._2003_",
  "u_regs._1470_",
  "u_regs._1993_",
  "u_regs._1992_",
  "u_regs._2006_",
  "u_regs._2005_",
  "u_regs._1983_",
  "u_regs._1957_",
  "hold25500",
  "hold17898",
  "u_regs._1982_",
  "u_regs._1924_",
  "u_regs._1926_",
  "rebuffer5275",
  "u_regs._1486_",
  "rebuffer11812",
  "u_regs._1832_",
  "u_regs._1567_",
  "u_regs._1816_",
  "u_regs._1925_",
  "u_regs._1818_",
  "u_regs._1981_",
  "u_regs._1977_",
  "u_regs._1962_",
  "u_regs._1870_",
  "u_regs._1869_",
  "u_regs._1593_",
  "u_regs._1956_",
  "u_regs._1883_",
  "u_regs._1625_",
  "rebuffer5727",
  "u_regs._1624_",
  "u_regs._1623_",
  "u_regs._1622_",
  "u_regs._1483_",
  "u_regs._1882_",
  "u_regs._1821_",
  "u_regs._1923_",
  "u_regs._1679_",
  "u_regs._1516_",
  "u_regs._1515_",
  "u_regs._1367_",
  "hold23786",
  "u_regs._1678_",
  "u_regs._1518_",
  "u_regs._1517_",
  "rebuffer13331",
  "rebuffer13330",
  "u_regs._1365_",
]

# Release 1.2 targets
[[goal]]
figure = "power_mw"
max = 100.8

[[goal]]
figure = "cells_moved"
max = 0

# At most 2% of the 141,670 routed nets of the release 1.1 layout
[[goal]]
figure = "nets_rerouted"
max = 2833

[[goal]]
figure = "hold_slack_ns"
min = 0.005
