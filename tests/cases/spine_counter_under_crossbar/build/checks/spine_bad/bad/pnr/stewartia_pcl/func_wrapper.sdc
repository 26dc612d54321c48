source /work/main/constraints/stewartia_pcl/func.sdc
