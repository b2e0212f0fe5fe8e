# The pin-dense gates of the return select and the crossbar's arbitration
# cluster in the spine, where global routing overflowed by one track on up to
# 74 gcell edges. A site of padding on each side leaves room for pin access.
# Each stage that legalizes cells reads this again, since padding is not kept
# in the database.
set_placement_padding -masters {sg13g2_a22oi_1 sg13g2_nand4_1 sg13g2_a221oi_1} -left 1 -right 1
