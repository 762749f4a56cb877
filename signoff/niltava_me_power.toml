# niltava_me: the IR-drop feed points of the released outline
# The encoder's M8 straps cross our M7 straps every 40 um (y = 20, 60, 100 and 140 um), and each
# crossing is a feed point. Our M7 straps stand every 10.8 um (VDD from x = 4.724 um, VSS from 4.052 um),
# so every strap gets four points. The points follow the present core of 265.3 x 166.1 um.
[power]
sources.VDD = [
    ["M7", 4.724, 20.0], ["M7", 15.524, 20.0], ["M7", 26.324, 20.0], ["M7", 37.124, 20.0], ["M7", 47.924, 20.0],
    ["M7", 58.724, 20.0], ["M7", 69.524, 20.0], ["M7", 80.324, 20.0], ["M7", 91.124, 20.0], ["M7", 101.924, 20.0],
    ["M7", 112.724, 20.0], ["M7", 123.524, 20.0], ["M7", 134.324, 20.0], ["M7", 145.124, 20.0], ["M7", 155.924, 20.0],
    ["M7", 166.724, 20.0], ["M7", 177.524, 20.0], ["M7", 188.324, 20.0], ["M7", 199.124, 20.0], ["M7", 209.924, 20.0],
    ["M7", 220.724, 20.0], ["M7", 231.524, 20.0], ["M7", 242.324, 20.0], ["M7", 253.124, 20.0], ["M7", 263.924, 20.0],
    ["M7", 4.724, 60.0], ["M7", 15.524, 60.0], ["M7", 26.324, 60.0], ["M7", 37.124, 60.0], ["M7", 47.924, 60.0],
    ["M7", 58.724, 60.0], ["M7", 69.524, 60.0], ["M7", 80.324, 60.0], ["M7", 91.124, 60.0], ["M7", 101.924, 60.0],
    ["M7", 112.724, 60.0], ["M7", 123.524, 60.0], ["M7", 134.324, 60.0], ["M7", 145.124, 60.0], ["M7", 155.924, 60.0],
    ["M7", 166.724, 60.0], ["M7", 177.524, 60.0], ["M7", 188.324, 60.0], ["M7", 199.124, 60.0], ["M7", 209.924, 60.0],
    ["M7", 220.724, 60.0], ["M7", 231.524, 60.0], ["M7", 242.324, 60.0], ["M7", 253.124, 60.0], ["M7", 263.924, 60.0],
    ["M7", 4.724, 100.0], ["M7", 15.524, 100.0], ["M7", 26.324, 100.0], ["M7", 37.124, 100.0], ["M7", 47.924, 100.0],
    ["M7", 58.724, 100.0], ["M7", 69.524, 100.0], ["M7", 80.324, 100.0], ["M7", 91.124, 100.0], ["M7", 101.924, 100.0],
    ["M7", 112.724, 100.0], ["M7", 123.524, 100.0], ["M7", 134.324, 100.0], ["M7", 145.124, 100.0], ["M7", 155.924, 100.0],
    ["M7", 166.724, 100.0], ["M7", 177.524, 100.0], ["M7", 188.324, 100.0], ["M7", 199.124, 100.0], ["M7", 209.924, 100.0],
    ["M7", 220.724, 100.0], ["M7", 231.524, 100.0], ["M7", 242.324, 100.0], ["M7", 253.124, 100.0], ["M7", 263.924, 100.0],
    ["M7", 4.724, 140.0], ["M7", 15.524, 140.0], ["M7", 26.324, 140.0], ["M7", 37.124, 140.0], ["M7", 47.924, 140.0],
    ["M7", 58.724, 140.0], ["M7", 69.524, 140.0], ["M7", 80.324, 140.0], ["M7", 91.124, 140.0], ["M7", 101.924, 140.0],
    ["M7", 112.724, 140.0], ["M7", 123.524, 140.0], ["M7", 134.324, 140.0], ["M7", 145.124, 140.0], ["M7", 155.924, 140.0],
    ["M7", 166.724, 140.0], ["M7", 177.524, 140.0], ["M7", 188.324, 140.0], ["M7", 199.124, 140.0], ["M7", 209.924, 140.0],
    ["M7", 220.724, 140.0], ["M7", 231.524, 140.0], ["M7", 242.324, 140.0], ["M7", 253.124, 140.0], ["M7", 263.924, 140.0],
]
sources.VSS = [
    ["M7", 4.052, 20.0], ["M7", 14.852, 20.0], ["M7", 25.652, 20.0], ["M7", 36.452, 20.0], ["M7", 47.252, 20.0],
    ["M7", 58.052, 20.0], ["M7", 68.852, 20.0], ["M7", 79.652, 20.0], ["M7", 90.452, 20.0], ["M7", 101.252, 20.0],
    ["M7", 112.052, 20.0], ["M7", 122.852, 20.0], ["M7", 133.652, 20.0], ["M7", 144.452, 20.0], ["M7", 155.252, 20.0],
    ["M7", 166.052, 20.0], ["M7", 176.852, 20.0], ["M7", 187.652, 20.0], ["M7", 198.452, 20.0], ["M7", 209.252, 20.0],
    ["M7", 220.052, 20.0], ["M7", 230.852, 20.0], ["M7", 241.652, 20.0], ["M7", 252.452, 20.0], ["M7", 263.252, 20.0],
    ["M7", 4.052, 60.0], ["M7", 14.852, 60.0], ["M7", 25.652, 60.0], ["M7", 36.452, 60.0], ["M7", 47.252, 60.0],
    ["M7", 58.052, 60.0], ["M7", 68.852, 60.0], ["M7", 79.652, 60.0], ["M7", 90.452, 60.0], ["M7", 101.252, 60.0],
    ["M7", 112.052, 60.0], ["M7", 122.852, 60.0], ["M7", 133.652, 60.0], ["M7", 144.452, 60.0], ["M7", 155.252, 60.0],
    ["M7", 166.052, 60.0], ["M7", 176.852, 60.0], ["M7", 187.652, 60.0], ["M7", 198.452, 60.0], ["M7", 209.252, 60.0],
    ["M7", 220.052, 60.0], ["M7", 230.852, 60.0], ["M7", 241.652, 60.0], ["M7", 252.452, 60.0], ["M7", 263.252, 60.0],
    ["M7", 4.052, 100.0], ["M7", 14.852, 100.0], ["M7", 25.652, 100.0], ["M7", 36.452, 100.0], ["M7", 47.252, 100.0],
    ["M7", 58.052, 100.0], ["M7", 68.852, 100.0], ["M7", 79.652, 100.0], ["M7", 90.452, 100.0], ["M7", 101.252, 100.0],
    ["M7", 112.052, 100.0], ["M7", 122.852, 100.0], ["M7", 133.652, 100.0], ["M7", 144.452, 100.0], ["M7", 155.252, 100.0],
    ["M7", 166.052, 100.0], ["M7", 176.852, 100.0], ["M7", 187.652, 100.0], ["M7", 198.452, 100.0], ["M7", 209.252, 100.0],
    ["M7", 220.052, 100.0], ["M7", 230.852, 100.0], ["M7", 241.652, 100.0], ["M7", 252.452, 100.0], ["M7", 263.252, 100.0],
    ["M7", 4.052, 140.0], ["M7", 14.852, 140.0], ["M7", 25.652, 140.0], ["M7", 36.452, 140.0], ["M7", 47.252, 140.0],
    ["M7", 58.052, 140.0], ["M7", 68.852, 140.0], ["M7", 79.652, 140.0], ["M7", 90.452, 140.0], ["M7", 101.252, 140.0],
    ["M7", 112.052, 140.0], ["M7", 122.852, 140.0], ["M7", 133.652, 140.0], ["M7", 144.452, 140.0], ["M7", 155.252, 140.0],
    ["M7", 166.052, 140.0], ["M7", 176.852, 140.0], ["M7", 187.652, 140.0], ["M7", 198.452, 140.0], ["M7", 209.252, 140.0],
    ["M7", 220.052, 140.0], ["M7", 230.852, 140.0], ["M7", 241.652, 140.0], ["M7", 252.452, 140.0], ["M7", 263.252, 140.0],
]
