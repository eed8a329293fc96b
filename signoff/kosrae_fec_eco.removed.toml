# written by scripts/eco_removed.py from the eco stage's list of changes: the old next-state
# logic of the changed registers, which the eco removes
[frozen]
except = [
  "u_cfg._2027_",
  "u_cfg._2003_",
  "u_cfg._1931_",
  "u_cfg._1930_",
  "u_cfg._2058_",
  "u_cfg._2057_",
  "u_cfg._1929_",
  "u_cfg._1928_",
  "u_cfg._1972_",
  "u_cfg._1961_",
  "u_cfg._1911_",
  "u_cfg._1914_",
  "u_cfg._1916_",
  "u_cfg._2376_",
  "u_cfg._1898_",
  "u_cfg._2375_",
  "u_cfg._1722_",
  "u_cfg._2374_",
  "u_cfg._1841_",
  "u_cfg._1543_",
  "u_cfg._2373_",
  "u_cfg._1838_",
  "u_cfg._1542_",
  "u_cfg._2372_",
  "u_cfg._1839_",
  "u_cfg._1837_",
  "u_cfg._2371_",
  "u_cfg._1836_",
  "u_cfg._1725_",
  "u_cfg._2370_",
  "u_cfg._1541_",
  "rebuffer9722",
  "u_cfg._2400_",
  "u_cfg._1563_",
  "u_cfg._1887_",
  "u_cfg._2399_",
  "u_cfg._1562_",
  "u_cfg._1885_",
  "u_cfg._1886_",
  "u_cfg._2369_",
  "u_cfg._1835_",
  "u_cfg._1834_",
  "u_cfg._1540_",
  "u_cfg._2398_",
  "u_cfg._1884_",
  "u_cfg._1883_",
  "u_cfg._1561_",
  "u_cfg._2397_",
  "u_cfg._1882_",
  "u_cfg._1560_",
  "u_cfg._2396_",
  "u_cfg._1881_",
  "u_cfg._1880_",
  "u_cfg._1559_",
  "u_cfg._2395_",
  "u_cfg._1879_",
  "u_cfg._1873_",
  "u_cfg._1558_",
  "u_cfg._2394_",
  "u_cfg._2393_",
  "u_cfg._1872_",
  "u_cfg._1870_",
  "u_cfg._1557_",
  "u_cfg._2392_",
  "u_cfg._1871_",
  "u_cfg._1556_",
  "u_cfg._2391_",
  "u_cfg._1555_",
  "u_cfg._1868_",
  "u_cfg._1869_",
  "u_cfg._2390_",
  "u_cfg._1554_",
  "u_cfg._1866_",
  "u_cfg._1867_",
  "u_cfg._2389_",
  "u_cfg._1553_",
  "u_cfg._1865_",
  "u_cfg._1864_",
  "u_cfg._2388_",
  "u_cfg._1552_",
  "u_cfg._1862_",
  "u_cfg._1863_",
  "u_cfg._2368_",
  "u_cfg._1833_",
  "u_cfg._1832_",
  "u_cfg._1831_",
  "u_cfg._1539_",
  "u_cfg._2387_",
  "u_cfg._1860_",
  "u_cfg._1551_",
  "u_cfg._1861_",
  "u_cfg._2386_",
  "u_cfg._2385_",
  "u_cfg._1859_",
  "u_cfg._1550_",
  "u_cfg._1858_",
  "u_cfg._2384_",
  "u_cfg._1549_",
  "u_cfg._1856_",
  "u_cfg._1857_",
  "u_cfg._2383_",
  "u_cfg._1548_",
  "u_cfg._1854_",
  "u_cfg._1855_",
  "u_cfg._2382_",
  "u_cfg._1547_",
  "u_cfg._1853_",
  "u_cfg._1852_",
  "u_cfg._2381_",
  "u_cfg._1546_",
  "u_cfg._1850_",
  "u_cfg._1851_",
  "u_cfg._2380_",
  "u_cfg._1545_",
  "u_cfg._1848_",
  "u_cfg._1849_",
  "u_cfg._2379_",
  "u_cfg._1847_",
  "u_cfg._1846_",
  "u_cfg._1845_",
  "u_cfg._1544_",
  "u_cfg._2378_",
  "u_cfg._2189_",
  "u_cfg._2377_",
  "u_cfg._1843_",
  "u_cfg._1844_",
  "u_cfg._1842_",
  "u_cfg._1840_",
  "u_cfg._1720_",
  "u_cfg._1719_",
  "u_cfg._2367_",
  "u_cfg._2366_",
  "u_cfg._1538_",
  "remap10313",
  "u_synstore._18628_",
  "rebuffer2395",
  "u_cfg._1721_",
  "rebuffer2394",
  "u_cfg._2364_",
  "u_cfg._2271_",
  "u_cfg._1737_",
  "u_cfg._2270_",
  "u_cfg._1899_",
  "u_cfg._2269_",
  "u_cfg._1736_",
  "u_cfg._2268_",
  "u_cfg._1732_",
  "u_cfg._1738_",
  "u_cfg._2267_",
  "u_cfg._1730_",
  "u_cfg._1731_",
  "u_cfg._2266_",
  "u_cfg._1728_",
  "u_cfg._1468_",
  "u_cfg._2265_",
  "u_cfg._1727_",
  "u_cfg._1900_",
  "u_cfg._2296_",
  "u_cfg._1488_",
  "u_cfg._1779_",
  "u_cfg._2295_",
  "u_cfg._1487_",
  "u_cfg._1777_",
  "u_cfg._1778_",
  "u_cfg._2264_",
  "u_cfg._1729_",
  "u_cfg._2294_",
  "u_cfg._1775_",
  "u_cfg._1486_",
  "u_cfg._1776_",
  "u_cfg._2293_",
  "u_cfg._1774_",
  "u_cfg._1485_",
  "u_cfg._2292_",
  "u_cfg._1773_",
  "u_cfg._1772_",
  "u_cfg._1771_",
  "u_cfg._1484_",
  "u_cfg._2291_",
  "u_cfg._1770_",
  "u_cfg._1483_",
  "u_cfg._2290_",
  "u_cfg._2289_",
  "u_cfg._1769_",
  "u_cfg._1768_",
  "u_cfg._1482_",
  "u_cfg._1766_",
  "u_cfg._2288_",
  "u_cfg._1767_",
  "u_cfg._1481_",
  "u_cfg._2287_",
  "u_cfg._1480_",
  "u_cfg._1764_",
  "u_cfg._1765_",
  "u_cfg._2286_",
  "u_cfg._1479_",
  "u_cfg._1762_",
  "u_cfg._1763_",
  "u_cfg._2285_",
  "u_cfg._1478_",
  "u_cfg._1761_",
  "u_cfg._1760_",
  "u_cfg._2284_",
  "u_cfg._1477_",
  "u_cfg._1758_",
  "u_cfg._1759_",
  "u_cfg._2263_",
  "u_cfg._1724_",
  "u_cfg._1723_",
  "u_cfg._1467_",
  "u_cfg._2283_",
  "u_cfg._1756_",
  "u_cfg._1476_",
  "u_cfg._1757_",
  "u_cfg._2282_",
  "u_cfg._2281_",
  "u_cfg._1755_",
  "u_cfg._1475_",
  "u_cfg._1754_",
  "u_cfg._2280_",
  "u_cfg._1474_",
  "u_cfg._1752_",
  "u_cfg._1753_",
  "u_cfg._2279_",
  "u_cfg._2278_",
  "u_cfg._1751_",
  "u_cfg._1473_",
  "u_cfg._1750_",
  "u_cfg._2277_",
  "u_cfg._1472_",
  "u_cfg._1749_",
  "u_cfg._1748_",
  "u_cfg._2276_",
  "u_cfg._1471_",
  "u_cfg._1746_",
  "u_cfg._1747_",
  "u_cfg._2275_",
  "u_cfg._1470_",
  "u_cfg._1744_",
  "u_cfg._1745_",
  "u_cfg._2274_",
  "u_cfg._1743_",
  "u_cfg._1742_",
  "u_cfg._1741_",
  "u_cfg._1469_",
  "u_cfg._2273_",
  "u_cfg._1794_",
  "u_cfg._2272_",
  "u_cfg._1740_",
  "u_cfg._1739_",
  "u_cfg._1735_",
  "u_cfg._1734_",
  "u_cfg._1733_",
  "u_cfg._1726_",
  "u_cfg._2262_",
  "u_cfg._2261_",
  "u_cfg._1466_",
  "u_cfg._2260_",
  "u_synstore._18627_",
  "u_cfg._1717_",
  "u_cfg._2259_",
  "u_cfg._2245_",
  "u_cfg._1443_",
  "u_cfg._1690_",
  "u_cfg._2244_",
  "u_cfg._1442_",
  "u_cfg._1688_",
  "u_cfg._2243_",
  "u_cfg._1441_",
  "u_cfg._1686_",
  "u_cfg._2242_",
  "u_cfg._1684_",
  "u_cfg._1440_",
  "u_cfg._2241_",
  "u_cfg._1439_",
  "u_cfg._1683_",
  "u_cfg._2240_",
  "u_cfg._1438_",
  "u_cfg._1681_",
  "u_cfg._2239_",
  "u_cfg._1437_",
  "u_cfg._1679_",
  "u_cfg._2482_",
  "u_cfg._2153_",
  "u_cfg._1465_",
  "u_cfg._2481_",
  "u_cfg._1464_",
  "u_cfg._2151_",
  "u_cfg._2152_",
  "u_cfg._2238_",
  "u_cfg._1436_",
  "u_cfg._1677_",
  "u_cfg._2480_",
  "u_cfg._1463_",
  "u_cfg._2149_",
  "u_cfg._2150_",
  "u_cfg._2479_",
  "u_cfg._1462_",
  "u_cfg._2148_",
  "u_cfg._2147_",
  "u_cfg._2478_",
  "u_cfg._1461_",
  "u_cfg._2146_",
  "u_cfg._2145_",
  "u_cfg._2477_",
  "u_cfg._1460_",
  "u_cfg._2143_",
  "u_cfg._2144_",
  "u_cfg._2476_",
  "u_cfg._1459_",
  "u_cfg._2142_",
  "u_cfg._2141_",
  "u_cfg._2475_",
  "u_cfg._1458_",
  "u_cfg._2139_",
  "u_cfg._2140_",
  "u_cfg._2474_",
  "u_cfg._1457_",
  "u_cfg._2137_",
  "u_cfg._2138_",
  "u_cfg._2258_",
  "u_cfg._1456_",
  "u_cfg._1716_",
  "u_cfg._1715_",
  "u_cfg._2257_",
  "u_cfg._1455_",
  "u_cfg._1713_",
  "u_cfg._1714_",
  "u_cfg._2256_",
  "u_cfg._1712_",
  "u_cfg._1711_",
  "u_cfg._1454_",
  "u_cfg._2237_",
  "u_cfg._1675_",
  "u_cfg._1435_",
  "u_cfg._2255_",
  "u_cfg._1710_",
  "u_cfg._1453_",
  "u_cfg._2254_",
  "u_cfg._1452_",
  "u_cfg._1707_",
  "u_cfg._1709_",
  "u_cfg._1708_",
  "u_cfg._2253_",
  "u_cfg._1451_",
  "u_cfg._1705_",
  "u_cfg._1706_",
  "u_cfg._2252_",
  "u_cfg._1450_",
  "u_cfg._1704_",
  "u_cfg._1703_",
  "u_cfg._2251_",
  "u_cfg._1449_",
  "u_cfg._1701_",
  "u_cfg._1702_",
  "u_cfg._2250_",
  "u_cfg._1448_",
  "u_cfg._1699_",
  "u_cfg._1700_",
  "u_cfg._2249_",
  "u_cfg._1447_",
  "u_cfg._1697_",
  "u_cfg._1698_",
  "u_cfg._2248_",
  "u_cfg._1446_",
  "u_cfg._1695_",
  "u_cfg._1696_",
  "u_cfg._2247_",
  "u_cfg._1445_",
  "u_cfg._1694_",
  "u_cfg._1693_",
  "u_cfg._2246_",
  "u_cfg._1444_",
  "u_cfg._1691_",
  "u_cfg._1689_",
  "u_cfg._1687_",
  "remap10216",
  "u_cfg._1685_",
  "u_cfg._1682_",
  "u_cfg._1680_",
  "u_cfg._1678_",
  "u_cfg._1676_",
  "u_cfg._1674_",
  "u_cfg._2236_",
  "rebuffer4303",
  "remap10309",
  "u_cfg._1434_",
  "rebuffer4302",
  "remap10308",
  "remap10217",
  "remap10307",
  "_1440_",
  "u_chase._14845_",
  "u_cfg._2309_",
  "u_cfg._2121_",
  "u_cfg._2308_",
  "u_cfg._2120_",
  "u_cfg._1492_",
  "u_cfg._2307_",
  "u_cfg._2130_",
  "u_cfg._2306_",
  "u_cfg._2126_",
  "u_cfg._2118_",
  "u_cfg._2305_",
  "u_cfg._2117_",
  "u_cfg._2124_",
  "u_cfg._2304_",
  "u_cfg._2127_",
  "u_cfg._2303_",
  "u_cfg._2116_",
  "u_cfg._2125_",
  "u_cfg._2490_",
  "u_cfg._2162_",
  "u_cfg._1512_",
  "u_cfg._2489_",
  "u_cfg._1511_",
  "u_cfg._2161_",
  "u_cfg._2160_",
  "u_cfg._2302_",
  "u_cfg._2123_",
  "u_cfg._2133_",
  "u_cfg._1491_",
  "rebuffer2224",
  "u_cfg._2488_",
  "u_cfg._2158_",
  "u_cfg._1510_",
  "u_cfg._2159_",
  "u_cfg._2487_",
  "u_cfg._2157_",
  "u_cfg._2156_",
  "u_cfg._1509_",
  "u_cfg._2154_",
  "u_cfg._2486_",
  "u_cfg._2155_",
  "u_cfg._1508_",
  "u_cfg._2325_",
  "u_cfg._2194_",
  "u_cfg._2136_",
  "u_cfg._2135_",
  "u_cfg._1507_",
  "u_cfg._2485_",
  "u_cfg._2484_",
  "u_cfg._1650_",
  "u_cfg._1506_",
  "u_cfg._2483_",
  "u_cfg._1793_",
  "u_cfg._1649_",
  "u_cfg._1505_",
  "u_cfg._2324_",
  "u_cfg._1504_",
  "u_cfg._1792_",
  "u_cfg._1648_",
  "u_cfg._2323_",
  "u_cfg._1503_",
  "u_cfg._1791_",
  "u_cfg._1647_",
  "u_cfg._2322_",
  "u_cfg._1502_",
  "u_cfg._1646_",
  "u_cfg._1790_",
  "u_cfg._2321_",
  "u_cfg._1501_",
  "u_cfg._1789_",
  "u_cfg._1645_",
  "u_cfg._2301_",
  "u_cfg._2122_",
  "u_cfg._1490_",
  "u_cfg._2320_",
  "u_cfg._1788_",
  "u_cfg._1500_",
  "u_cfg._1644_",
  "u_cfg._2319_",
  "u_cfg._2318_",
  "u_cfg._1499_",
  "u_cfg._1787_",
  "u_cfg._2317_",
  "u_cfg._1498_",
  "u_cfg._1785_",
  "u_cfg._1786_",
  "u_cfg._2316_",
  "u_cfg._2315_",
  "u_cfg._1643_",
  "u_cfg._1497_",
  "u_cfg._1642_",
  "u_cfg._2314_",
  "u_cfg._1496_",
  "u_cfg._1641_",
  "u_cfg._1784_",
  "u_cfg._2313_",
  "u_cfg._1495_",
  "u_cfg._1782_",
  "u_cfg._1783_",
  "u_cfg._2312_",
  "u_cfg._1494_",
  "u_cfg._1781_",
  "u_cfg._1640_",
  "u_cfg._2311_",
  "u_cfg._2132_",
  "u_cfg._1493_",
  "u_cfg._2521_",
  "u_cfg._2131_",
  "u_cfg._1639_",
  "u_cfg._2193_",
  "u_cfg._2310_",
  "u_cfg._2129_",
  "u_cfg._2134_",
  "u_cfg._2128_",
  "u_cfg._2119_",
  "u_cfg._1638_",
  "u_cfg._1637_",
  "u_cfg._2300_",
  "remap10311",
  "u_cfg._1489_",
  "remap10310",
  "u_cfg._2297_",
  "u_cfg._2338_",
  "u_cfg._1895_",
  "u_cfg._2337_",
  "u_cfg._1629_",
  "u_cfg._1515_",
  "u_cfg._2336_",
  "u_cfg._1626_",
  "u_cfg._2335_",
  "u_cfg._1625_",
  "u_cfg._1894_",
  "u_cfg._2334_",
  "u_cfg._1624_",
  "u_cfg._1924_",
  "u_cfg._2333_",
  "u_cfg._1623_",
  "u_cfg._1925_",
  "u_cfg._2332_",
  "u_cfg._1891_",
  "u_cfg._1514_",
  "u_cfg._2363_",
  "u_cfg._1830_",
  "u_cfg._1537_",
  "u_cfg._2362_",
  "u_cfg._1827_",
  "u_cfg._1829_",
  "u_cfg._1828_",
  "u_cfg._1536_",
  "u_cfg._2331_",
  "u_cfg._1890_",
  "u_cfg._1892_",
  "u_cfg._2361_",
  "u_cfg._1825_",
  "u_cfg._1535_",
  "u_cfg._1826_",
  "u_cfg._2360_",
  "u_cfg._1824_",
  "u_cfg._1822_",
  "u_cfg._1534_",
  "u_cfg._2359_",
  "u_cfg._1823_",
  "u_cfg._1533_",
  "u_cfg._2358_",
  "u_cfg._1821_",
  "u_cfg._1820_",
  "u_cfg._1532_",
  "u_cfg._2357_",
  "u_cfg._2356_",
  "u_cfg._1819_",
  "u_cfg._1818_",
  "u_cfg._1531_",
  "u_cfg._1816_",
  "u_cfg._2355_",
  "u_cfg._1817_",
  "u_cfg._1530_",
  "u_cfg._2354_",
  "u_cfg._1529_",
  "u_cfg._1814_",
  "u_cfg._1815_",
  "u_cfg._2353_",
  "u_cfg._1528_",
  "u_cfg._1812_",
  "u_cfg._1813_",
  "u_cfg._2352_",
  "u_cfg._1527_",
  "u_cfg._1811_",
  "u_cfg._1810_",
  "u_cfg._2351_",
  "u_cfg._1526_",
  "u_cfg._1808_",
  "u_cfg._1809_",
  "u_cfg._2330_",
  "u_cfg._1893_",
  "u_cfg._2350_",
  "u_cfg._1806_",
  "u_cfg._1525_",
  "u_cfg._1807_",
  "u_cfg._2349_",
  "u_cfg._2348_",
  "u_cfg._1524_",
  "u_cfg._1805_",
  "u_cfg._2347_",
  "u_cfg._1523_",
  "u_cfg._1803_",
  "u_cfg._1804_",
  "u_cfg._2346_",
  "remap10350",
  "u_cfg._1802_",
  "u_cfg._1522_",
  "remap10349",
  "u_cfg._2344_",
  "u_cfg._1521_",
  "u_cfg._1800_",
  "u_cfg._1799_",
  "u_cfg._2343_",
  "u_cfg._1520_",
  "u_cfg._1797_",
  "u_cfg._1798_",
  "u_cfg._2342_",
  "u_cfg._2327_",
  "u_cfg._1519_",
  "u_cfg._1795_",
  "u_cfg._1796_",
  "remap10312",
  "u_cfg._2341_",
  "u_cfg._1635_",
  "u_cfg._1518_",
  "u_cfg._2340_",
  "u_cfg._1636_",
  "u_cfg._1634_",
  "u_cfg._1633_",
  "u_cfg._1517_",
  "u_cfg._2339_",
  "u_cfg._1632_",
  "u_cfg._1631_",
  "u_cfg._1630_",
  "u_cfg._1628_",
  "u_cfg._1627_",
  "u_cfg._1621_",
  "u_cfg._1516_",
  "u_cfg._2329_",
  "u_cfg._1889_",
  "u_cfg._2326_",
  "remap10141",
  "rebuffer9696",
  "u_cfg._1622_",
  "u_cfg._1513_",
]
