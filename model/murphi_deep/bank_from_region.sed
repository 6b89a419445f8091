s|^      wbank := wslot / BANK_SLOTS;$|      wbank := region_base[r_id] / BANK_SLOTS;|
