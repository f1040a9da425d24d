# every AO32x1 of the partition moved from RVT to SLVT, about a third of its cells
s/\bAO32x1_ASAP7_75t_R\b/AO32x1_ASAP7_75t_SL/
