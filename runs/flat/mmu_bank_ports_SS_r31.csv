port,u_bank0_setup,u_bank1_setup,u_bank2_setup,u_bank3_setup,u_bank0_hold,u_bank1_hold,u_bank2_hold,u_bank3_hold
clk,,,,,,,,
cmd_aux[0],338.4,549.2,338.5,542.7,504.7,303.9,504.5,309.4
cmd_aux[1],456.1,607.4,455.4,600.3,386.5,254.7,387.1,261.3
cmd_aux[2],444.0,621.9,443.9,611.0,397.9,245.0,398.0,255.3
cmd_aux[3],395.0,536.6,394.8,528.5,438.1,313.1,438.3,320.4
cmd_aux[4],370.4,529.4,370.0,517.2,459.5,316.4,459.9,327.5
cmd_aux[5],334.7,518.4,334.0,497.7,490.0,320.3,490.6,338.6
cmd_aux[6],494.6,749.1,496.8,748.7,353.8,136.3,351.7,136.6
cmd_aux[7],504.8,754.8,504.9,754.1,345.9,130.4,345.8,131.0
cmd_aux[8],543.7,761.9,544.2,763.4,317.2,123.5,316.7,122.2
cmd_aux[9],515.4,753.9,515.9,753.6,340.4,131.6,339.9,131.8
cmd_aux[10],504.5,758.5,505.4,757.7,345.7,126.8,344.9,127.4
cmd_aux[11],569.5,750.4,571.3,752.1,297.9,134.6,296.3,133.0
cmd_credit,561.2,732.6,525.9,761.1,329.9,173.0,367.0,155.0
cmd_data[0],513.3,763.2,514.7,763.0,343.8,123.0,342.5,123.0
cmd_data[1],478.2,754.3,478.9,753.3,365.1,131.5,364.4,132.3
cmd_data[2],526.8,763.3,529.4,761.4,333.7,123.0,331.4,124.6
cmd_data[3],518.0,736.6,516.3,735.9,337.7,146.5,339.4,147.0
cmd_data[4],503.9,755.4,502.3,751.9,354.3,130.3,355.8,133.4
cmd_data[5],520.9,758.7,520.2,755.2,333.9,127.6,334.6,130.6
cmd_data[6],478.9,762.9,478.4,753.9,366.5,123.8,366.9,131.5
cmd_data[7],534.7,764.0,532.0,756.0,325.1,123.4,327.7,130.2
cmd_data[8],522.5,744.0,525.4,736.5,338.3,139.6,335.7,146.4
cmd_data[9],488.7,754.3,489.4,743.4,365.1,132.4,364.5,141.8
cmd_data[10],506.7,763.7,508.0,754.5,350.4,124.0,349.2,131.9
cmd_data[11],500.3,755.0,501.2,739.7,349.7,130.8,348.9,144.9
cmd_data[12],521.0,756.0,521.7,740.0,334.0,129.1,333.3,144.0
cmd_data[13],498.1,726.4,499.9,717.0,353.3,156.4,351.6,164.6
cmd_data[14],411.3,731.1,412.3,719.2,419.9,150.7,418.9,161.6
cmd_data[15],514.6,753.3,515.6,743.1,342.3,132.8,341.3,142.3
cmd_data[16],476.2,746.7,476.6,730.1,372.1,136.6,371.7,152.3
cmd_data[17],458.5,736.3,460.0,726.2,388.8,144.6,387.2,153.8
cmd_data[18],483.5,755.1,487.3,743.9,363.5,131.9,359.9,141.6
cmd_data[19],508.7,755.2,511.6,744.0,341.0,129.3,338.3,139.2
cmd_data[20],464.6,750.7,463.0,739.9,386.1,134.6,387.5,144.1
cmd_data[21],423.2,762.1,421.7,745.2,412.8,123.6,414.1,139.3
cmd_data[22],415.9,748.1,414.0,737.0,420.1,136.6,421.8,146.4
cmd_data[23],439.7,749.8,441.1,737.0,399.7,135.4,398.4,147.2
cmd_data[24],427.0,758.3,431.7,751.9,411.9,127.7,407.6,133.5
cmd_data[25],416.8,752.1,414.5,743.8,420.3,132.9,422.3,140.2
cmd_data[26],507.9,755.4,508.2,751.3,342.4,130.4,342.2,133.8
cmd_data[27],460.6,751.0,461.9,746.2,377.2,133.2,375.9,137.5
cmd_data[28],445.6,736.4,445.3,733.7,395.4,145.8,395.6,148.3
cmd_data[29],523.6,751.9,524.9,748.0,332.2,133.5,331.0,137.0
cmd_data[30],439.0,734.7,442.7,733.8,396.1,145.8,392.3,146.5
cmd_data[31],509.5,734.4,510.6,734.7,339.3,146.7,338.2,146.4
cmd_data[32],422.1,737.8,425.2,736.7,416.1,144.9,413.2,145.7
cmd_data[33],454.3,752.4,455.0,750.4,386.4,132.2,385.7,133.9
cmd_data[34],416.4,733.7,418.0,735.3,417.2,147.4,415.5,145.9
cmd_data[35],450.6,736.8,451.0,734.1,391.8,144.1,391.3,146.5
cmd_data[36],428.5,742.5,425.8,728.7,416.7,140.8,419.1,153.8
cmd_data[37],447.8,742.3,443.3,739.0,392.1,139.6,396.6,142.6
cmd_data[38],434.5,742.0,441.0,725.2,410.5,141.8,404.0,157.4
cmd_data[39],527.2,745.4,530.2,742.4,335.7,138.5,333.0,141.3
cmd_data[40],412.6,721.5,413.9,708.0,424.9,158.3,423.5,171.0
cmd_data[41],448.6,729.7,450.9,725.5,395.6,150.0,393.1,153.9
cmd_data[42],447.2,731.9,448.5,718.5,394.6,150.3,393.3,162.8
cmd_data[43],458.6,749.5,461.1,744.6,386.2,133.1,383.7,137.7
cmd_data[44],313.8,647.0,310.5,639.6,521.1,227.7,524.1,234.2
cmd_data[45],375.3,695.0,373.5,689.6,463.2,185.9,464.8,190.9
cmd_data[46],463.7,727.1,468.6,718.3,382.4,153.3,377.4,161.5
cmd_data[47],448.3,745.1,447.8,732.4,395.5,137.7,395.9,149.6
cmd_data[48],454.1,726.7,454.2,723.7,394.9,153.9,394.7,156.7
cmd_data[49],490.4,746.5,492.6,740.1,363.0,138.3,361.0,144.2
cmd_data[50],479.5,719.9,481.9,716.7,364.8,157.8,362.6,160.5
cmd_data[51],467.4,730.1,469.2,724.3,378.8,150.0,377.0,155.1
cmd_data[52],506.4,732.7,508.5,728.4,343.5,149.0,341.4,152.7
cmd_data[53],494.0,720.6,495.6,719.1,353.6,157.3,352.0,158.5
cmd_data[54],488.1,740.2,489.4,740.0,363.0,142.5,361.7,142.6
cmd_data[55],537.0,744.1,539.0,743.9,320.6,139.2,318.7,139.0
cmd_data[56],511.4,728.0,510.9,723.0,335.9,151.1,336.4,155.4
cmd_data[57],441.8,691.7,442.2,692.7,414.4,188.4,414.1,187.3
cmd_data[58],479.5,727.3,483.6,729.7,369.7,151.1,365.9,148.4
cmd_data[59],484.5,731.5,484.3,734.3,364.4,149.3,364.6,146.3
cmd_data[60],448.8,737.2,451.8,740.1,398.3,145.9,395.6,142.8
cmd_data[61],507.7,744.9,511.1,750.4,345.8,139.3,342.7,133.8
cmd_data[62],488.6,733.7,491.0,739.8,358.1,147.7,355.7,141.7
cmd_data[63],530.6,697.5,533.0,746.2,331.2,182.1,329.1,138.3
cmd_op[0],499.8,749.9,499.5,751.0,354.7,135.0,355.0,134.1
cmd_op[1],533.0,761.9,533.2,763.2,324.2,125.7,324.0,124.5
cmd_op[2],525.8,774.1,525.9,775.8,327.2,114.3,327.1,112.8
cmd_port,549.1,776.2,549.5,697.7,308.3,109.4,307.9,174.1
cmd_set[0],532.1,768.5,533.2,772.4,325.7,118.3,324.7,114.9
cmd_set[1],496.6,755.3,497.8,759.4,351.9,129.8,350.6,126.3
cmd_set[2],563.5,772.4,563.7,776.2,296.1,114.0,295.8,110.7
cmd_set[3],534.6,772.0,535.1,775.1,314.9,114.0,314.4,111.3
cmd_set[4],560.3,778.3,561.1,781.1,296.4,108.7,295.6,106.2
cmd_set[5],559.8,774.3,560.1,779.2,299.0,112.4,298.6,108.0
cmd_set[6],542.2,768.7,542.7,770.9,312.7,117.6,312.2,115.6
cmd_set[7],525.0,772.0,523.5,775.1,325.7,114.4,327.1,111.6
cmd_valid,619.7,761.8,587.0,744.7,247.8,121.7,269.5,141.6
miss_cause[0],535.1,721.1,493.3,727.2,322.7,170.4,365.3,167.7
miss_cause[1],545.6,728.1,519.0,737.6,315.8,163.9,341.4,161.0
miss_data[0],455.4,666.9,393.7,639.2,388.7,203.3,446.9,239.3
miss_data[1],444.9,664.3,387.1,640.0,391.4,202.3,446.1,233.5
miss_data[2],408.9,650.9,397.2,633.0,422.2,215.3,440.4,237.6
miss_data[3],416.7,661.9,400.3,635.0,417.4,210.5,441.8,246.1
miss_data[4],428.1,667.0,385.2,641.4,406.9,204.2,447.8,234.1
miss_data[5],450.0,653.9,387.0,637.2,393.3,219.0,452.6,242.9
miss_data[6],433.8,673.9,412.7,648.6,402.4,195.6,426.1,228.1
miss_data[7],398.0,645.3,380.8,615.1,421.0,213.7,444.4,248.4
miss_data[8],423.9,667.1,385.4,637.7,404.6,195.7,444.7,231.8
miss_data[9],430.2,658.8,379.0,641.6,413.4,218.8,458.0,239.4
miss_data[10],412.3,663.5,372.0,634.0,424.8,207.9,465.6,244.7
miss_data[11],406.2,664.4,385.4,634.2,429.3,208.3,454.1,244.4
miss_data[12],432.4,666.4,396.6,646.3,409.0,206.1,448.0,237.4
miss_data[13],413.9,649.8,642.7,627.3,427.2,225.3,211.4,248.5
miss_data[14],439.8,656.8,439.5,633.0,402.3,213.9,421.5,244.0
miss_data[15],403.9,671.1,381.6,645.5,429.2,203.6,457.1,234.9
miss_data[16],422.5,660.3,650.7,645.1,422.3,218.5,207.4,235.1
miss_data[17],432.4,665.4,384.7,642.2,407.1,205.8,453.2,236.6
miss_data[18],387.5,651.7,391.2,644.2,450.3,223.9,453.7,237.8
miss_data[19],407.1,640.9,397.6,634.7,420.1,217.9,432.6,230.9
miss_data[20],399.7,654.9,385.7,649.6,431.7,215.9,452.1,226.9
miss_data[21],409.1,656.7,356.2,645.8,420.1,214.9,474.1,227.8
miss_data[22],427.4,664.3,482.0,652.4,412.4,211.4,359.8,226.8
miss_data[23],405.6,668.8,399.4,653.4,432.9,208.3,443.1,226.8
miss_data[24],446.4,692.4,405.4,643.1,384.0,175.5,437.7,235.5
miss_data[25],388.4,631.1,365.8,615.0,444.7,235.3,465.4,253.8
miss_data[26],437.1,693.0,393.9,639.8,389.6,174.5,448.6,236.3
miss_data[27],412.0,658.6,407.4,648.2,424.3,214.8,437.7,231.5
miss_data[28],396.6,641.5,402.7,628.4,428.1,230.2,439.3,246.5
miss_data[29],401.3,640.6,389.3,631.6,434.8,229.1,448.3,243.5
miss_data[30],441.0,669.5,416.6,655.6,401.9,208.4,428.8,225.1
miss_data[31],413.3,657.1,414.0,644.8,426.4,217.4,432.3,233.2
miss_data[32],441.4,668.4,397.4,651.6,390.8,211.2,444.4,230.5
miss_data[33],442.4,701.5,396.0,650.4,390.1,169.5,445.2,230.0
miss_data[34],406.1,682.1,394.1,630.9,416.8,185.8,446.1,245.6
miss_data[35],444.2,706.5,398.9,644.0,390.4,166.7,442.3,235.9
miss_data[36],499.6,720.3,427.4,669.2,345.2,156.3,418.4,215.9
miss_data[37],455.3,696.7,382.4,647.9,382.6,174.5,456.2,231.8
miss_data[38],440.7,705.7,382.5,638.6,395.4,167.4,456.9,237.3
miss_data[39],426.4,680.4,380.6,636.1,406.0,187.6,455.6,242.2
miss_data[40],667.8,637.9,631.5,624.6,208.7,236.1,221.3,251.4
miss_data[41],702.8,704.7,685.3,656.0,185.4,173.5,186.4,230.8
miss_data[42],694.5,695.5,650.7,646.4,189.5,178.3,207.3,236.5
miss_data[43],677.4,679.7,653.5,632.1,206.4,195.2,210.9,251.6
miss_data[44],670.6,674.1,630.3,623.3,194.6,182.0,210.0,240.8
miss_data[45],662.4,666.1,655.0,618.6,201.6,189.4,194.4,245.3
miss_data[46],697.3,667.4,676.4,655.6,188.2,215.3,190.0,229.2
miss_data[47],669.3,673.5,645.2,621.3,213.5,200.2,218.3,260.2
miss_data[48],675.4,680.7,632.8,629.8,209.2,194.9,226.4,253.4
miss_data[49],665.0,668.2,645.7,619.1,217.4,205.3,224.1,262.1
miss_data[50],703.0,697.8,683.4,653.7,182.8,177.1,183.8,231.1
miss_data[51],699.2,703.1,669.2,652.2,187.7,174.8,196.4,233.4
miss_data[52],679.3,683.3,632.2,632.1,205.4,192.5,226.5,251.3
miss_data[53],671.5,685.5,666.0,633.7,202.7,190.6,202.0,249.9
miss_data[54],672.8,677.9,649.5,626.4,210.5,196.7,219.7,255.7
miss_data[55],677.2,685.6,678.7,634.1,207.0,190.6,201.9,249.5
miss_data[56],693.2,697.5,694.3,646.1,181.6,168.6,177.9,227.3
miss_data[57],668.3,666.5,665.6,620.4,216.6,209.7,219.8,263.1
miss_data[58],675.0,678.7,659.7,628.5,209.1,197.1,214.2,254.9
miss_data[59],673.2,677.2,680.8,623.6,194.2,181.5,185.6,242.3
miss_data[60],708.8,705.1,717.4,660.6,170.1,163.5,160.2,217.0
miss_data[61],678.8,681.0,675.1,630.4,206.5,195.9,206.3,253.7
miss_data[62],698.9,703.7,696.8,651.8,185.8,172.6,183.5,232.0
miss_data[63],700.6,697.2,710.4,652.4,181.9,174.9,171.9,229.3
miss_data[64],694.9,697.1,703.4,645.0,184.7,173.7,174.6,233.1
miss_data[65],704.5,700.4,716.5,657.2,172.8,166.8,160.6,219.6
miss_data[66],707.2,710.0,713.1,660.1,170.7,159.7,163.6,217.1
miss_data[67],679.6,689.1,694.5,637.3,197.8,181.5,183.1,240.5
miss_data[68],676.3,680.7,686.8,628.4,190.7,177.9,178.8,237.6
miss_data[69],699.1,693.3,704.1,651.6,185.7,180.1,178.5,232.1
miss_data[70],704.5,711.8,716.4,660.5,174.1,159.2,161.2,217.8
miss_data[71],696.4,690.4,708.1,649.3,180.1,174.7,167.8,226.7
miss_data[72],667.2,675.2,679.5,623.2,191.9,176.8,179.4,236.1
miss_data[73],692.1,689.7,699.5,639.3,169.2,162.6,159.9,220.5
miss_data[74],696.6,699.9,707.2,649.2,172.7,161.2,160.9,219.3
miss_data[75],700.9,703.4,704.3,653.6,168.6,157.9,162.6,214.8
miss_data[76],690.4,692.4,692.6,640.6,175.8,165.6,170.9,224.6
miss_data[77],657.3,674.7,676.9,623.5,201.8,179.9,183.6,237.9
miss_data[78],674.2,684.0,690.2,633.2,211.3,193.7,194.2,251.3
miss_data[79],682.3,695.7,702.8,643.0,202.6,184.0,183.6,243.6
miss_data[80],684.5,698.9,705.7,648.0,202.7,181.4,181.3,239.1
miss_port,728.0,685.4,520.5,679.7,142.2,180.0,319.1,189.9
miss_valid,658.0,715.2,507.4,767.7,222.4,173.3,381.0,150.7
req_data[0],724.0,516.7,694.7,485.5,159.7,342.5,186.0,368.6
req_data[1],739.0,522.3,721.2,523.3,149.2,340.4,164.7,340.2
req_data[2],740.6,532.3,729.9,554.5,148.0,332.4,157.5,311.6
req_data[3],742.6,594.6,722.7,534.4,146.4,276.2,163.9,329.6
req_data[4],735.9,536.6,736.8,569.4,152.1,327.8,151.8,298.4
req_data[5],731.6,511.8,675.3,570.6,155.6,349.7,203.3,297.0
req_data[6],743.1,517.8,746.6,568.0,145.5,343.2,142.6,298.1
req_data[7],739.8,539.1,720.0,529.2,148.5,323.9,166.6,333.9
req_data[8],717.7,527.3,718.2,551.3,166.4,332.0,166.5,312.7
req_data[9],711.9,518.1,718.3,540.5,171.9,327.9,166.6,322.9
req_data[10],715.5,506.8,716.2,491.2,169.1,352.7,168.6,361.9
req_data[11],713.8,513.9,714.0,498.9,171.2,346.1,171.0,361.9
req_data[12],732.9,519.2,711.0,537.2,154.8,344.1,172.7,326.9
req_data[13],741.9,521.3,735.0,555.0,146.5,340.5,152.8,310.7
req_data[14],722.6,534.0,601.0,569.1,162.2,328.9,263.0,296.1
req_data[15],721.0,517.4,698.3,550.6,164.4,339.8,184.3,312.5
req_data[16],734.6,526.5,699.1,539.3,153.0,337.4,182.1,325.4
req_data[17],717.2,502.1,674.8,525.5,167.5,354.5,205.7,336.4
req_data[18],708.6,488.5,677.2,518.6,175.8,367.5,204.8,342.2
req_data[19],723.9,485.9,680.0,525.0,161.0,367.2,201.0,335.8
req_data[20],717.0,474.1,661.5,490.1,168.1,377.7,216.3,369.9
req_data[21],706.1,474.6,664.2,506.4,177.1,380.1,215.8,352.4
req_data[22],655.6,493.4,686.8,469.7,218.0,361.8,195.2,386.5
req_data[23],724.1,489.1,688.3,491.9,161.1,364.6,192.2,366.9
req_data[24],721.6,477.3,657.7,457.9,163.4,375.0,218.7,398.7
req_data[25],720.2,530.1,653.7,523.2,164.9,330.7,221.2,338.9
req_data[26],727.5,490.2,653.2,466.5,158.4,366.3,219.9,390.7
req_data[27],721.5,486.4,648.1,466.3,164.0,367.7,225.7,391.1
req_data[28],719.9,494.6,657.6,495.8,164.8,363.1,218.1,361.4
req_data[29],715.0,499.6,657.6,499.0,170.2,358.2,218.8,358.3
req_data[30],720.0,483.3,637.6,433.1,165.1,372.1,233.9,413.7
req_data[31],711.0,503.3,654.6,481.2,173.0,346.6,221.9,374.7
req_data[32],713.0,484.4,653.2,494.3,171.7,371.9,223.7,365.1
req_data[33],717.0,475.9,657.9,567.5,167.9,379.0,219.6,298.0
req_data[34],721.4,498.5,653.3,514.8,163.8,358.3,221.0,345.9
req_data[35],714.2,535.1,641.2,514.7,170.0,325.8,230.1,344.8
req_data[36],718.0,487.7,614.7,532.6,166.6,366.0,249.2,330.2
req_data[37],721.8,498.1,672.4,496.2,163.3,358.8,205.6,358.3
req_data[38],719.7,501.1,625.1,490.7,165.7,353.6,243.1,363.4
req_data[39],724.1,496.2,633.0,506.7,162.1,361.5,236.4,351.3
req_data[40],713.2,482.8,640.7,521.5,171.7,371.0,231.4,339.8
req_data[41],722.0,447.4,631.3,511.1,163.8,396.5,237.5,349.0
req_data[42],717.3,494.5,627.5,487.7,168.3,361.1,241.6,371.1
req_data[43],722.1,468.1,599.9,528.5,163.9,383.8,259.1,323.5
req_data[44],704.3,452.3,590.7,499.2,180.7,397.8,267.0,360.9
req_data[45],705.3,462.5,587.9,485.1,179.8,386.9,268.6,373.7
req_data[46],711.6,461.0,598.7,511.8,173.4,389.3,260.7,349.3
req_data[47],721.4,479.8,616.4,444.5,164.8,372.9,247.9,412.3
req_data[48],715.5,480.7,610.3,513.1,170.0,373.7,253.1,348.1
req_data[49],718.5,477.4,596.2,495.7,166.8,374.9,262.4,359.7
req_data[50],707.3,450.6,597.4,502.1,177.1,396.3,261.7,357.2
req_data[51],713.6,462.4,520.3,477.7,171.7,388.2,344.8,379.4
req_data[52],708.9,475.1,593.6,510.0,175.1,376.3,262.8,350.5
req_data[53],719.3,521.4,593.3,504.9,165.4,341.2,257.0,355.7
req_data[54],714.4,466.7,572.0,476.5,170.7,384.8,279.5,380.1
req_data[55],712.7,466.7,582.9,527.3,172.8,380.4,272.7,334.8
req_data[56],707.7,458.1,622.3,475.0,176.9,387.2,243.7,381.4
req_data[57],714.0,450.7,606.8,504.7,171.7,399.2,255.1,350.6
req_data[58],723.5,494.4,603.1,514.9,163.1,363.9,251.5,347.3
req_data[59],710.3,529.3,597.5,524.7,172.1,327.2,254.5,337.7
req_data[60],728.4,502.5,483.7,437.9,158.5,357.4,377.2,414.0
req_data[61],719.7,480.8,583.7,495.1,166.1,368.1,271.3,357.7
req_data[62],702.8,462.2,552.9,472.0,181.4,386.8,291.2,380.3
req_data[63],702.1,436.9,596.2,443.5,182.4,409.0,263.1,407.8
req_data[64],705.8,431.1,577.2,464.8,178.6,417.1,275.5,385.7
req_data[65],701.5,452.6,588.2,467.2,183.0,397.3,268.5,383.5
req_data[66],711.3,450.0,592.3,467.9,173.1,394.4,264.2,382.9
req_data[67],708.5,464.2,596.3,470.2,176.3,386.4,264.0,388.2
req_data[68],713.8,478.4,583.1,476.0,171.0,372.2,274.9,375.4
req_data[69],701.2,423.0,609.8,360.4,182.3,419.8,252.7,484.8
req_data[70],702.6,479.1,619.0,306.1,180.8,376.2,246.3,522.7
req_data[71],700.6,460.6,549.5,471.8,182.9,389.1,301.2,383.2
req_data[72],698.0,512.8,599.9,524.5,184.9,345.2,259.9,327.3
req_data[73],703.9,463.6,621.2,488.0,179.4,389.2,243.2,361.5
req_data[74],717.7,445.2,647.2,490.7,165.5,404.5,228.4,366.2
req_data[75],704.7,488.9,635.1,478.5,178.8,366.8,232.8,374.5
req_data[76],712.9,491.2,640.3,474.1,171.4,363.8,229.1,374.9
req_data[77],719.8,477.0,614.3,502.0,165.4,368.6,248.0,349.8
req_data[78],708.7,432.6,587.4,496.1,175.3,415.4,268.3,357.5
req_data[79],706.8,480.8,586.8,468.9,177.2,368.6,269.2,377.0
req_data[80],717.7,486.9,598.4,477.2,167.4,360.2,258.4,372.2
req_port,732.8,478.0,713.0,519.8,154.7,365.0,171.2,334.6
req_valid,745.0,426.4,725.4,528.3,144.0,426.4,162.3,324.9
rsp_data[0],643.6,489.9,665.2,499.3,207.1,345.2,183.1,326.9
rsp_data[1],596.6,433.2,619.4,423.4,249.5,400.4,228.5,397.2
rsp_data[2],550.1,373.5,574.5,388.0,279.9,436.2,256.7,412.3
rsp_data[3],551.8,397.4,580.9,391.9,277.5,421.4,241.8,410.2
rsp_data[4],632.6,481.5,669.0,489.5,208.9,345.8,171.2,327.1
rsp_data[5],609.5,455.8,664.6,449.5,224.8,379.0,185.8,381.8
rsp_data[6],650.9,487.0,664.0,447.6,202.7,357.8,184.3,369.9
rsp_data[7],658.9,512.6,679.8,510.1,185.3,324.0,173.6,324.4
rsp_data[8],648.2,494.1,653.4,492.9,195.8,352.1,193.5,343.8
rsp_data[9],662.2,491.4,653.4,474.5,190.7,351.7,196.0,364.5
rsp_data[10],657.2,492.0,660.4,480.0,190.3,358.3,189.9,359.1
rsp_data[11],653.7,492.5,656.1,463.9,196.0,358.7,198.9,365.2
rsp_data[12],680.3,517.7,691.0,523.6,175.0,335.6,172.3,332.4
rsp_data[13],657.4,492.2,678.6,496.7,213.2,366.4,186.7,356.6
rsp_data[14],652.5,447.4,662.5,474.5,212.5,405.0,196.4,375.1
rsp_data[15],625.5,478.1,654.0,433.0,229.9,379.2,194.1,401.5
rsp_data[16],653.6,476.4,656.1,478.1,200.7,366.3,206.3,371.7
rsp_data[17],651.9,470.4,665.8,478.1,218.9,386.2,197.4,374.0
rsp_data[18],622.2,468.3,650.7,480.8,236.7,381.0,211.7,368.2
rsp_data[19],627.2,466.9,666.0,468.4,228.6,383.8,200.3,372.3
rsp_data[20],631.5,492.2,665.5,487.3,235.3,367.8,214.6,363.4
rsp_data[21],647.7,475.2,676.9,484.8,221.2,380.2,201.9,363.8
rsp_data[22],633.2,463.5,676.1,490.8,228.8,386.4,200.9,365.6
rsp_data[23],606.2,430.8,656.8,450.1,252.4,414.6,217.4,393.0
rsp_data[24],602.0,464.3,667.0,485.6,249.8,382.8,210.9,362.9
rsp_data[25],590.2,440.4,658.1,473.5,254.9,403.5,211.7,370.7
rsp_data[26],618.1,438.7,671.8,467.9,240.4,407.5,207.4,380.6
rsp_data[27],617.7,452.3,678.2,493.2,239.4,397.4,199.8,357.5
rsp_data[28],635.4,481.8,689.2,472.6,220.2,377.9,184.2,373.2
rsp_data[29],631.1,453.2,687.9,511.4,223.3,390.5,181.4,335.3
rsp_data[30],580.0,340.5,659.5,448.1,266.6,488.1,212.5,394.1
rsp_data[31],583.2,422.9,664.8,438.9,263.5,419.6,204.9,392.5
rsp_data[32],594.8,447.5,661.8,455.0,255.1,404.9,207.9,391.8
rsp_data[33],592.4,422.4,675.5,454.0,260.3,429.0,199.7,391.6
rsp_data[34],603.7,385.5,667.1,364.3,251.1,444.4,201.6,458.9
rsp_data[35],579.7,433.6,673.7,416.7,265.2,407.5,193.5,413.4
rsp_data[36],579.1,346.4,670.2,463.3,259.4,478.1,188.1,374.2
rsp_data[37],618.2,386.5,699.4,410.7,232.1,440.0,171.6,420.6
rsp_data[38],584.9,365.5,661.9,463.2,271.2,472.8,212.9,381.5
rsp_data[39],609.2,388.4,690.1,427.6,243.5,440.7,185.0,407.2
rsp_data[40],618.7,450.7,701.4,412.9,229.6,395.0,167.6,414.3
rsp_data[41],604.7,444.0,705.0,431.8,238.1,393.2,166.1,399.0
rsp_data[42],583.9,430.2,671.5,383.3,263.4,412.3,194.0,442.2
rsp_data[43],595.8,433.2,675.4,406.4,266.6,418.8,195.7,426.0
rsp_data[44],587.5,449.3,671.5,396.7,266.6,400.7,196.7,432.4
rsp_data[45],586.6,423.1,676.6,417.8,268.2,416.8,196.5,419.6
rsp_data[46],589.0,430.9,670.6,442.4,273.6,411.6,199.9,392.4
rsp_data[47],604.5,464.0,681.9,447.1,259.5,390.2,191.9,382.3
rsp_data[48],602.1,440.5,683.6,492.0,252.0,404.1,183.8,338.8
rsp_data[49],609.5,449.0,682.2,439.5,260.1,399.7,194.3,394.1
rsp_data[50],594.0,391.7,672.1,377.8,265.0,449.3,200.2,452.0
rsp_data[51],605.0,447.3,687.7,454.3,257.5,400.1,188.4,381.2
rsp_data[52],595.0,462.2,701.4,407.7,268.7,384.2,173.1,427.3
rsp_data[53],582.7,411.1,680.3,435.1,252.4,404.5,178.9,393.8
rsp_data[54],613.3,492.4,706.6,498.6,248.9,366.5,106.6,346.6
rsp_data[55],599.7,353.5,668.0,390.2,260.0,471.7,205.9,446.6
rsp_data[56],595.7,426.3,667.5,487.6,266.8,418.6,203.3,355.3
rsp_data[57],631.2,460.5,696.3,422.1,252.2,389.1,178.3,415.4
rsp_data[58],569.2,436.7,660.1,391.6,274.8,404.2,204.1,435.8
rsp_data[59],573.8,377.2,655.4,391.2,272.2,434.7,204.9,437.2
rsp_data[60],582.1,416.9,653.1,411.0,260.4,404.8,201.8,406.5
rsp_data[61],605.9,428.8,658.3,456.4,255.7,415.8,211.8,386.7
rsp_data[62],572.9,321.6,656.7,453.1,270.2,487.2,206.4,385.1
rsp_data[63],609.4,463.8,672.3,472.7,253.9,395.4,201.1,374.4
rsp_data[64],562.3,418.2,641.1,462.7,302.5,432.3,227.3,378.9
rsp_data[65],614.9,474.6,674.3,458.4,240.6,367.4,196.9,382.7
rsp_port,321.8,121.0,307.0,130.0,184.9,363.8,165.0,387.5
rsp_valid,418.4,255.7,411.5,224.3,87.8,252.2,70.4,302.5
rsp_walk,390.2,207.1,387.8,207.8,107.8,290.1,110.4,315.3
rst_n,551.9,607.9,506.8,596.3,247.4,197.6,296.0,207.0
scan_en,,,,,,,,
scan_in[0],,,,,,,,
scan_in[1],,,,,,,,
scan_in[2],,,,,,,,
scan_in[3],,,,,,,,
scan_out[0],,,,,,,,
scan_out[1],,,,,,,,
scan_out[2],,,,,,,,
scan_out[3],,,,,,,,
slot_req,647.1,386.7,555.9,360.1,255.5,481.7,327.2,498.6
test_mode,,,,,,,,
